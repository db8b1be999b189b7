# Elbaite-TQ top hold repair in shift mode

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views {SS FF}
read_db $build/7_repair.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
estimate_parasitics -placement
# The SDC comes after the wire estimate, because its port budgets pick their
# reference register by the clock arrivals that the timer has when it is read
read_sdc $root/constraints/elbaite_tq.shift.sdc
set_propagated_clock [all_clocks]
puts "top: shift mode, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair hold on the chains. Setup has at least a quarter period in this
# mode and is left alone.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# Legalize with the macros out
legalize

estimate_parasitics -placement
puts "top: shift mode repaired, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_db $build/7_shift.odb
status [format "shift repair: hold %.0f ps in shift mode" [expr {1e12 * [sta::worst_slack_cmd min]}]]
