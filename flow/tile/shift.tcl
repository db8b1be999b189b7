# Tile hold repair in shift mode

set tile_corners {slow fast}
source flow/tile/setup.tcl
source flow/scan/stitch.tcl
tile_open $tile_build/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/tq_shard.shift.sdc
set_wire_rc -clock -layer $tile_clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "tile: shift mode, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair hold on the chains and the phase crossings. Setup has a whole
# quarter period in this mode and is left alone.
tile_margin_line "shift mode" 0 $tile_hold_margin
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "tile: shift mode repaired, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

tile_save 7_shift
