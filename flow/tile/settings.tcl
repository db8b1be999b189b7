# Tile flow settings

# Floorplan
# The notch must hold the SRAM (33.25 x 46.8 um) with 6.75 um beside its pin
# edge and 9.2 um above it, so it is never smaller than 40 x 56 um. The cells
# then set how far the outline grows beyond twice that.
set tile_target_utilization 0.58
# The first routed tile grew 3.3% from its scan netlist to global routing
# (5,283 to 5,456 um2), so 4% of growth brings the end of the flow to 58%.
set tile_area_growth 1.04
set tile_min_notch {40.0 56.0}
# The outline was frozen with the RTL at the size that the depth-48 netlist
# needed (width and height of the bounding box), and the top's floorplan
# places the tiles by it
set tile_outline {95.040 133.920}
# Widths are multiples of 0.432 um and heights of 2.16 um, so that sites, row
# pairs and the M4 and M5 tracks all fall on the edges.
set tile_grid {0.432 2.16}
set tile_core_margin 0.54

# Pins by edge, each list in rising coordinate (left to right, bottom to top)
set tile_pin_layers {spine M5 notch_vertical M4 notch_horizontal M5}
set tile_pins(notch_vertical) {mem_rdata}
set tile_pins(notch_horizontal) {mem_wdata mem_addr mem_we mem_ce}
set tile_pins(spine) {
  high_water low_water occupancy ev_insert ev_release ev_spill ev_refill ev_late
  now ins_valid ins_ready ins_entry
  clk rst_n scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_mode scan_en
  rel_ready rel_valid rel_entry scan_in scan_out
}

# Routing
set tile_signal_layers M2-M6
set tile_top_layer M6

# Power grid
# The first routed tile drew 15.4 mW and dropped 0.93% on M1 rails alone with
# M5 straps at 5.4 um and M6 at 10.8 um, against 0.4%. An estimate on the
# placed tile with the same loads fell from 0.66% to 0.20% with M2 rails
# beside the M1 rails, M5 at 2.7 um and M6 at 5.4 um.
set tile_rail_layers {M1 M2}
set tile_strap_pitch {M5 2.7 M6 5.4}

# Scan
set tile_phase_limit 0.30

# Chains in each shift phase, and where the definitions go
set tile_chains {5 5 5 5}
set tile_chain_file views/tq_shard.chains.json

# Clock tree
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default estimate, and the tree is built from these buffers.
set tile_clock_layer M5
set tile_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tile_clock_root BUFx12f_ASAP7_75t_L

# Repair
# The first routed tile left 41 pins up to 69 ps over the Liberty's 320 ps
# slew limit after extraction, on nets that the estimates had passed
set tile_slew_margin 25
set tile_cap_margin 20
# repair_timing reads its margins in the libraries' time unit, the
# picosecond. Until the seventh layout they were written here as 0.010,
# 0.060 and 0.030, meant as nanoseconds, so these repairs ran without margin.
set tile_setup_margin 10
# At global routing the second layout read 0.0 ps and its extraction -53 ps,
# so repair there keeps a wider setup margin
set tile_route_setup_margin 60
# Hold moved by up to 3.8 ps from the global routes to the extracted wires
# on the sixth layout, and the ECO on the extracted wires keeps 15 ps. A
# margin of 30 ps here put 8,077 hold buffers in the tile (9.9% of its cell
# area) and took it to 62.1% of the L.
set tile_hold_margin 10

# Prints the margins as repair_timing takes them, in ps
proc tile_margin_line {stage setup hold} {
  puts [format "tile: %s repair margins: setup %.1f ps, hold %.1f ps" $stage \
    [expr {1e12 * [sta::time_ui_sta $setup]}] [expr {1e12 * [sta::time_ui_sta $hold]}]]
}

# Routing
# Each flavour's rows take fill of their own flavour
set tile_fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend tile_fill_cells ${cell}_ASAP7_75t_$flavour }
}
