# Tile clock tree and repair

set tile_corners {slow fast}
source flow/tile/setup.tcl
source flow/scan/stitch.tcl
tile_open $tile_build/6_place.odb
read_sdc constraints/tq_shard.func.sdc

# Estimate clock wires on the tree's own layer
set clock_layer [[ord::get_db_tech] findLayer $tile_clock_layer]
set_wire_rc -clock -layer $tile_clock_layer

# Build the tree. The four shift-clock muxes each root a subtree of about a
# quarter of the flops, interleaved in bands, and every band edge is a
# functional path between two subtrees, so the levels are balanced.
clock_tree_synthesis -root_buf $tile_clock_root -buf_list $tile_clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Time the port budgets against the tree
set ::clock_tree_built 1
read_sdc constraints/tq_shard.func.sdc
detailed_placement
estimate_parasitics -placement
puts "tile: clock tree built, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Report the tree per shift-phase subtree
source flow/tile/clock_report.tcl
tile_clock_report $tile_build/reports/7_cts_clock.rpt

# Repair setup, then hold at both corners
unset_case_analysis [get_ports scan_en]
tile_margin_line "clock tree" $tile_setup_margin $tile_hold_margin
repair_timing -setup -setup_margin $tile_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "tile: repaired after the tree, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

tile_save 7_cts
