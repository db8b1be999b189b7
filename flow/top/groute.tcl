# Elbaite-TQ top global routing and repair

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views {SS FF}
read_db $build/7_shift.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_upper_rc
set_dont_use $dont_use

set block [ord::get_db_block]

# Route globally
set_routing_layers -signal $router_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
file delete {*}[glob -nocomplain $build/reports/8_groute_congestion*.rpt]
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/8_groute_congestion.rpt -verbose

# Check the router's grid against the floorplan's gcell
set grid [$block getGCellGrid]
set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
if {$step != [ord::microns_to_dbu $gcell_size]} { error "the router's gcell is $step dbu, the floorplan assumed $gcell_size um" }

# Report free tracks over the tiles and under the notch-edge pins
set tech [ord::get_db_tech]
proc gcell_index {lines value} {
    set index 0
    foreach line $lines { if {$line > $value} break; incr index }
    return [expr {$index - 1}]
}
set xs [$grid getGridX]
set ys [$grid getGridY]
foreach inst [macros_of $tile_master] {
    set box [$inst getBBox]
    set m7 [$tech findLayer M7]
    set free 0.0
    set count 0
    for {set x [gcell_index $xs [$box xMin]]} {$x <= [gcell_index $xs [$box xMax]]} {incr x 4} {
        for {set y [gcell_index $ys [$box yMin]]} {$y <= [gcell_index $ys [$box yMax]]} {incr y 4} {
            set free [expr {$free + [$grid getCapacity $m7 $x $y] - [$grid getUsage $m7 $x $y]}]
            incr count
        }
    }
    set blocked 0
    foreach iterm [$inst getITerms] {
        if {![string match mem_* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x [gcell_index $xs [$pin xCenter]]
        set y [gcell_index $ys [$pin yCenter]]
        set room 0
        foreach name {M2 M3 M4 M5 M6 M7} {
            set layer [$tech findLayer $name]
            if {[$grid getUsage $layer $x $y] < [$grid getCapacity $layer $x $y]} { set room 1; break }
        }
        if {!$room} { incr blocked }
    }
    puts [format "top: %s M7 left %.1f tracks a gcell, %d notch pins in gcells full on every layer" [$inst getName] [expr {$free / $count}] $blocked]
}

# Refuse guides on M8, which carries power only
set m8 [$tech findLayer M8]
set upper 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] { if {[$guide getLayer] eq $m8} { incr upper } }
}
if {$upper} { error "$upper global route guides stand on M8" }

estimate_parasitics -global_routing
# The SDC comes after the wire estimate, because its port budgets pick their
# reference register by the clock arrivals that the timer has when it is read
read_sdc $root/constraints/elbaite_tq.func.sdc
set_propagated_clock [all_clocks]
puts "top: routed globally, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
source $root/flow/top/boundary.tcl
tile_view_hold_margins
report_hold "routed globally"

# Report the worst paths on the routes as they came from the router
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/8_groute_timing_routed.rpt
report_tns >> $build/reports/8_groute_timing_routed.rpt

# Repair slew and capacitance on the routed estimates, with margin for the
# extracted wires. scan_mode is held in both modes, so repair would skip its
# net, which reached the clock muxes with 781 ps of slew at SS on the first
# routed top; it is freed for this repair alone, as are the shift clocks.
set shift_clocks [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $shift_clocks
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 $shift_clocks
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_design.rpt

# Repair setup, then hold at both corners, with the route's margin at the tiles' clock pins
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
tile_route_margins func
unset_dont_use [get_lib_cells $hold_cells]
proc setup_slack {name} { return [get_property [get_pins $name] slack_max] }
global_route -start_incremental
set added [hold_cells_at_endpoints func_hold $hold_margin 6 setup_slack $hold_setup_guard 0]
puts "top: [llength $added] functional hold cells on the global routes"
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_timing.rpt

# Repair slew again, over the delay cells. A cell in front of an SRAM pin
# stands at the pin's driver and drives the wire to the SRAM's edge: on the
# t8 top 72 such HB1 cells gave 0.32 to 0.41 ns of slew at SS in sign-off.
# The resizer reads placement estimates here, inside the router's
# incremental mode as the hold cells do: with the global routes' estimates
# it stopped with EST-0104 (inconsistent parasitics state) on the t9 run,
# and with the incremental mode started after it, the legalizer crashed in
# the router's callback on the new nets.
estimate_parasitics -placement
global_route -start_incremental
unset_case_analysis $shift_clocks
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $shift_clocks
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_slew.rpt

# Report the worst paths
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/8_groute_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $build/reports/8_groute_timing.rpt
report_tns >> $build/reports/8_groute_timing.rpt
puts "top: repaired on global routes, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_hold "repaired on global routes"

# Write the functional setup slack of the input pins that a hold cell could
# take below the guard, for the shift-mode repair on these routes
set stream [open $build/reports/8_groute.setup_slack.txt w]
puts $stream "# Functional setup slack at SS in ps of every input pin under $guard_reach ps, on the repaired global routes"
set count 0
foreach pin [get_pins *] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $guard_reach} continue
    puts $stream [format "%s %.1f" [get_full_name $pin] $slack]
    incr count
}
close $stream
puts "top: $count input pins under $guard_reach ps of functional setup slack written to 8_groute.setup_slack.txt"

# Count the overflow in the last congestion report that the router wrote.
# An earlier report stands in when a later route wrote none, so the count
# errs high rather than low.
set overflow 0
set reports [lmap name {8_groute_congestion_slew 8_groute_congestion_timing 8_groute_congestion_design 8_groute_congestion} {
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
