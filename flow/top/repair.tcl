# Elbaite-TQ top repair after the clock tree

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views {SS FF}
read_db $build/6_cts.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
estimate_parasitics -placement
# The SDC comes after the wire estimate, because its port budgets pick their
# reference register by the clock arrivals that the timer has when it is read
read_sdc $root/constraints/elbaite_tq.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
puts "top: after the tree, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair setup at the slow corner, then hold at both corners
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# Legalize with the macros out
legalize

# Report the worst paths
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/7_repair_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $build/reports/7_repair_timing.rpt
report_tns >> $build/reports/7_repair_timing.rpt
puts "top: repaired, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_db $build/7_repair.odb
status [format "repair: WNS %.0f ps, TNS %.0f ps, hold %.0f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
