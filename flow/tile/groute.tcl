# Tile global routing and repair

set tile_corners {slow fast}
source flow/tile/setup.tcl
tile_open $tile_build/7_shift.odb
set ::clock_tree_built 1
read_sdc constraints/tq_shard.func.sdc
set_wire_rc -clock -layer $tile_clock_layer
set_propagated_clock [all_clocks]

# Route globally. The sorter's select fan-out crowds M2 and M3, so those
# layers keep more of their tracks back for the detailed router.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.20
global_route -congestion_iterations 100 -congestion_report_file $tile_build/reports/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "tile: routed globally, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair slew and capacitance on the routed estimates
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $tile_slew_margin -cap_margin $tile_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $tile_build/reports/8_groute_congestion_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
tile_margin_line "global route" $tile_route_setup_margin $tile_hold_margin
repair_timing -setup -setup_margin $tile_route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $tile_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $tile_build/reports/8_groute_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts "tile: repaired on global routes, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

tile_save 8_groute
