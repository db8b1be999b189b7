# Tile flow settings

# Floorplan
# The notch must hold the SRAM (33.25 x 46.8 um) with 6.75 um beside its pin
# edge and 9.2 um above it, so it is never smaller than 40 x 56 um. The cells
# then set how far the outline grows beyond twice that.
set tile_target_utilization 0.58
set tile_area_growth 1.15
set tile_min_notch {40.0 56.0}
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
# The M1 rails between M5 straps carry most of the drop, so M5 is the dense
# layer. An estimate at 10 mW with uniform activity put 99.5% of the cells
# under 1.6 mV (0.23%) with these pitches, and 5% above 3 mV at 10.8 um on M5.
set tile_strap_pitch {M5 5.4 M6 10.8}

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
set tile_setup_margin 0.010
set tile_hold_margin 0.015

# Routing
set tile_fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
