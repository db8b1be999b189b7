# Elbaite-TQ top shift mode on global routes

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views {SS FF}
read_db $build/8_groute.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_upper_rc
set_dont_use $dont_use

set block [ord::get_db_block]

# Time shift mode on the routed estimates
estimate_parasitics -global_routing
# The SDC comes after the wire estimate, because its port budgets pick their
# reference register by the clock arrivals that the timer has when it is read
read_sdc $root/constraints/elbaite_tq.shift.sdc
set_propagated_clock [all_clocks]
puts "top: shift mode on global routes, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair hold on the chains, which the functional repair moved
set_routing_layers -signal $router_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_shift.rpt

# Report the worst paths
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/8_groute_shift_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $build/reports/8_groute_shift_timing.rpt
report_tns >> $build/reports/8_groute_shift_timing.rpt
puts "top: shift mode repaired, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Add any overflow of the incremental route to the count
set stream [open $build/reports/8_groute_overflow.txt]
set overflow [string trim [read $stream]]
close $stream
if {[file exists $build/reports/8_groute_congestion_shift.rpt]} {
    set stream [open $build/reports/8_groute_congestion_shift.rpt]
    set overflow 0
    foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read $stream]] { incr overflow $count }
    close $stream
}
set stream [open $build/reports/8_groute_shift_overflow.txt w]
puts $stream $overflow
close $stream

write_db $build/8_groute_shift.odb
status [format "global route, shift mode: overflow %d, WNS %.0f ps, hold %.0f ps" $overflow [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
