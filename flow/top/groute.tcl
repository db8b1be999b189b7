# Elbaite-TQ top global routing and repair

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views {SS FF}
read_db $build/7_shift.odb
set ::clock_tree_built 1
read_sdc $root/constraints/elbaite_tq.func.sdc
source $platform/setRC.tcl
set_upper_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Route globally. M7 is the only signal layer over the tiles, and M8 and M9
# carry power alone. The router counts the lower row's write-data pins, which
# stand on the tile's side of a cell boundary, against cells without
# capacity. Further iterations do not remove that overflow and take minutes
# each, so the run stops after three and is allowed to end with overflow.
# The overflow is counted below, and detailed routing refuses a database
# that has any.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.10
file delete {*}[glob -nocomplain $build/reports/8_groute_congestion*.rpt]
global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $build/reports/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "top: routed globally, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair slew and capacitance on the routed estimates
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_timing.rpt

# Report the worst paths
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/8_groute_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $build/reports/8_groute_timing.rpt
report_tns >> $build/reports/8_groute_timing.rpt
puts "top: repaired on global routes, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Count the overflow in the last congestion report that the router wrote.
# An earlier report stands in when a later route wrote none, so the count
# errs high rather than low.
set overflow 0
set reports [lmap name {8_groute_congestion_timing 8_groute_congestion_design 8_groute_congestion} {
    expr {[file exists $build/reports/$name.rpt] ? "$build/reports/$name.rpt" : [continue]}
}]
foreach report [lrange $reports 0 0] {
    set stream [open $report]
    foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read $stream]] { incr overflow $count }
    close $stream
}
set stream [open $build/reports/8_groute_overflow.txt w]
puts $stream $overflow
close $stream

write_db $build/8_groute.odb
status [format "global route: overflow %d, WNS %.0f ps, TNS %.0f ps, hold %.0f ps" $overflow [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
