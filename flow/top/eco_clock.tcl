# Elbaite-TQ top clock ECO on the routed database: a prototype that the
# flow does not call (no make rule reads it)
#
# The tree stage balances the port registers on placement estimates, and on
# the d1 run's extracted wires shard 1's release port leaf came out 124 ps
# earlier against the mean than it was on the estimates, so the input paths
# from release_ready[1] missed setup by 34.1 ps at SS while their hold at FF
# kept 29.8 ps and more. This stage times the routed wires at SS and FF, and
# gives the registers of each failing setup endpoint that share a leaf one
# clock delay buffer at a time, fed from the leaf, while the capture's hold
# at FF and the registers' own launch paths keep the margins below.
#
# Run once on the d1 run's database, wired in for that trial: 13 buffers in
# three rounds took the setup estimate on the extracted wires, the new nets
# without wires, from -36.1 to +4.3 ps at SS, with the worst hold at
# +2.1 ps. The route below is not yet right: after global_route
# -end_incremental, detailed_route took every net again on top of the old
# wires (1,494,670 violations at 80% of its first pass) and was stopped.
# The new nets need routing on their own before this joins the flow.

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

set source 9_eco_setup
set target 9_eco_clock

read_views {SS FF}
read_db $build/$source.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_upper_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# Setup slack that a delayed leaf must reach, and hold and launch slack that
# it must keep, in ps
set eco_setup_target 3
set eco_hold_keep 5
set eco_launch_keep 10
# An RVT buffer: its delay grows more from FF to SS than an LVT one's, so
# each step gains more setup at SS for the hold it takes at FF (a first
# attempt with BUFx4f_ASAP7_75t_L gained 13 to 14 ps of setup for 6 to 9 ps
# of hold)
set eco_clock_buffer BUFx4f_ASAP7_75t_R
set eco_rounds 4

define_process_corner -ext_model_index 0 X
file mkdir $build/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/$target.spef
foreach corner {slow fast} { read_spef -corner $corner $build/reports/$target.spef }

proc read_mode {mode} {
    global root
    read_sdc $root/constraints/elbaite_tq.$mode.sdc
    set_propagated_clock [all_clocks]
}
read_mode func
puts "top: clock ECO on $source, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# The routed state that the incremental route starts from
set_routing_layers -signal $router_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

# Failing setup endpoints at registers, by the leaf net of their clock pin
proc failing_leaves {target} {
    set leaves {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path_end endpoint]
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {![[$db_inst getMaster] isSequential]} continue
        set clk [$db_inst findITerm CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
        dict lappend leaves [[$clk getNet] getName] [$db_inst getName]
    }
    return [dict map {net names} $leaves { lsort -unique $names }]
}

# Worst slack of a register's pins: setup and hold at its data input, and
# setup of the paths it launches
proc register_slack {name pin kind} {
    set p [get_pins -quiet "$name/$pin"]
    if {$p eq ""} { return 1e9 }
    return [get_property $p $kind]
}
proc launch_slack {name} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay max -from [get_pins "$name/CLK"] -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, 1e12 * [get_property $path_end slack])}]
    }
    return $worst
}

set inserted {}
set touched {}
set skipped {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set leaves [failing_leaves $eco_setup_target]
    if {![dict size $leaves]} break
    set count 0
    dict for {net names} $leaves {
        if {[dict exists $skipped $net]} continue
        # The room each register leaves: hold at its data input, setup of
        # what it launches, and after this round's first buffer, the steps
        # that the buffer took
        set room 1e9
        foreach name $names {
            set room [expr {min($room, [register_slack $name D slack_min] - $eco_hold_keep,
                [launch_slack $name] - $eco_launch_keep)}]
        }
        set step [expr {[dict exists $inserted $net] ? [dict get $inserted $net] : 15.0}]
        if {$room < $step} {
            dict set skipped $net [format "room %.1f ps against a step of %.1f ps" $room $step]
            continue
        }
        set pins [lmap name $names { get_pins "$name/CLK" }]
        set xs {}
        set ys {}
        foreach name $names {
            lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set before [register_slack [lindex $names 0] D slack_max]
        set hold_before [register_slack [lindex $names 0] D slack_min]
        insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins -buffer_name "eco_clock_${round}_[incr count]" \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set after [register_slack [lindex $names 0] D slack_max]
        set hold_after [register_slack [lindex $names 0] D slack_min]
        dict set inserted $net [expr {max($hold_before - $hold_after, 1.0)}]
        foreach name $names { dict set touched $name 1 }
        puts [format "top: clock ECO round %d: %d registers of %s delayed, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $round [llength $names] $net $before $after $hold_before $hold_after]
    }
    if {!$count} break
    puts "top: clock ECO round $round: $count delay buffers, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
      hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
dict for {net reason} $skipped { puts "top: clock ECO left $net: $reason" }

# Shift mode is not timed here: the signoff SDC helpers refuse a second
# SDC in one session (an input delay with a reference pin can't be
# replaced), so shift-mode hold at the delayed registers is left to
# sign-off.

# Place each new buffer on the free sites nearest its spot, in its region
source $root/flow/top/sites.tcl
puts "top: [join_regions] new cells joined a region"
foreach inst [$block getInsts] {
    if {![string match eco_clock_* [$inst getName]]} continue
    puts [format "top: %s placed %.2f um from its spot" [$inst getName] [place_on_free_sites $inst 20]]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental -congestion_report_file $build/reports/${target}_congestion.rpt
detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/$target.odb

# Time the result on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/$target.spef
foreach corner {slow fast} { read_spef -corner $corner $build/reports/$target.spef }
puts "top: clock ECO, func mode: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
status [format "clock ECO: %d delay buffers" [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] eco_clock_*]]]
