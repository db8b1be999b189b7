# Elbaite-TQ top shift mode on global routes

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

use_shift_views
read_views {SS FF}
read_db $build/8_groute.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_upper_rc
set_dont_use $dont_use

set block [ord::get_db_block]

# Route globally again with the functional stage's settings. The database
# keeps only the guides, and OpenROAD 26Q2 estimates parasitics from a
# global route of the running session alone.
set_routing_layers -signal $router_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/8_groute_congestion_reload.rpt

# Time shift mode on the routed estimates
estimate_parasitics -global_routing
# The SDC comes after the wire estimate, because its port budgets pick their
# reference register by the clock arrivals that the timer has when it is read
read_sdc $root/constraints/elbaite_tq.shift.sdc
set_propagated_clock [all_clocks]
source $root/flow/top/boundary.tcl
tile_view_hold_margins
puts "top: shift mode on global routes, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_hold "shift mode on global routes"

# Balance the tiles' shift clocks on the repaired nets
# Each tile takes its four shift clocks straight from the ports, while the
# top's registers take them through the core tree's muxes and branch delays.
# The shift stage delays the early tiles on placement estimates, before
# repair has buffered the shift clock nets, so at global route the tiles
# are balanced again: those still early get delay buffers at their pins, and
# while one is late the phase's group mux gets them on its shift clock
# input, which moves the top's registers alone and only in shift mode. A
# tile's registers stand behind its pin by the tile's own shift latency
# (251 to 272 ps at SS in the tile's sign-off, sixth layout).
set tile_shift_latency 260e-12
set shift_tolerance 12e-12
set shift_step 24e-12

# Shift clock input of a group mux: the pin whose fan-in cone holds the
# phase's port. Two muxes take it through an AND gate with scan_mode.
proc reaches_port {net port depth} {
    if {$net eq "NULL" || $depth > 64} { return 0 }
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [reaches_port [$input getNet] $port [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

# The muxes that take a phase's shift clock: the phase's group mux, and for
# phase 2 the fabric mux too, whose registers shift on scan_clk2. Delaying
# group 2's mux alone on the c1 top left the fabric's registers at 293 ps
# and the core's phase 2 registers at 845 ps, 552 ps apart against the
# 500 ps port skew limit.
set shift_muxes {0 {g_group[0].u_clock_mux.clk_out} 1 {g_group[1].u_clock_mux.clk_out}
    2 {g_group[2].u_clock_mux.clk_out fabric_clk} 3 {g_group[3].u_clock_mux.clk_out}}

proc shift_mux_inputs {phase} {
    global shift_muxes
    set block [ord::get_db_block]
    set inputs {}
    foreach net_name [dict get $shift_muxes $phase] {
        set output [$block findNet [string map {[ \\[ ] \\]} $net_name]]
        if {$output eq "NULL"} { error "no net $net_name" }
        set mux ""
        foreach iterm [$output getITerms] { if {[$iterm isOutputSignal]} { set mux [$iterm getInst] } }
        if {$mux eq ""} { error "$net_name has no driver" }
        set found ""
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [reaches_port [$iterm getNet] scan_clk$phase 0]} { set found $iterm; break }
        }
        if {$found eq ""} { error "scan_clk$phase reaches no input of [$mux getName]" }
        lappend inputs $found
    }
    return $inputs
}

proc insert_delays {pin name count} {
    global delay_buffer
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $pin -buffer_name "${name}_$k" \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# Gap of each tile's registers behind the top's, {phase {pin gap}}, at SS
proc tile_shift_gaps {round} {
    global tile_master tile_shift_latency shift_tolerance
    estimate_parasitics -placement
    set gaps {}
    foreach phase {0 1 2 3} {
        set clock scan_clk$phase
        lassign [::clock_arrival::measure $clock] name pins means
        set registers [dict get $means slow]
        foreach inst [macros_of $tile_master] {
            set pin [get_pins "[$inst getName]/$clock"]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock slow]} { error "$clock does not reach [get_full_name $pin]" }
            set gap [expr {$registers - [dict get $arrivals $clock slow] - $tile_shift_latency}]
            if {$round == 0 || abs($gap) > $shift_tolerance} {
                puts [format "top: %s round %d, registers %+.1f ps from the top's (%.1f ps)" [get_full_name $pin] $round \
                    [expr {-1e12 * $gap}] [expr {1e12 * $registers}]]
            }
            dict lappend gaps $phase [list $pin $gap]
        }
    }
    return $gaps
}

# Delay the group muxes while a tile is late, else the early tiles. A pin's
# first buffer takes the slew of the long net ahead of it (up to 150 ps of
# delay on the first routed top), so it goes in alone; later steps insert
# two thirds of the buffers that the gap asks for, so that none overshoots.
proc balance_tile_shift {} {
    global shift_tolerance shift_step
    set total 0
    set delayed {}
    # The first routed run with the fabric mux delayed too met the
    # tolerance on all but three tiles after 16 rounds, each round closer
    for {set round 0} {$round < 40} {incr round} {
        set gaps [tile_shift_gaps $round]
        set late 0
        dict for {phase entries} $gaps {
            set latest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
            if {$latest >= -$shift_tolerance} continue
            set count [expr {max(1, int(-$latest / (1.5 * $shift_step)))}]
            set index 0
            foreach iterm [shift_mux_inputs $phase] {
                insert_delays [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] "shift_mux_delay_${phase}_${round}_[incr index]" $count
            }
            puts "top: scan_clk$phase mux inputs ($index) delayed by $count buffers"
            incr total $count
            incr late
        }
        if {$late} continue
        set early 0
        dict for {phase entries} $gaps {
            foreach entry $entries {
                lassign $entry pin gap
                if {$gap <= $shift_tolerance} continue
                set name [get_full_name $pin]
                set count [expr {[dict exists $delayed $name] ? max(1, int($gap / (1.5 * $shift_step))) : 1}]
                insert_delays $pin "shift_delay_${phase}_[regsub -all {\W} $name _]_$round" $count
                dict set delayed $name 1
                incr total $count
                incr early
            }
        }
        if {!$early} { return $total }
    }
    error "the tiles' shift clocks are still apart after 40 rounds"
}

global_route -start_incremental
puts "top: [balance_tile_shift] delay buffers for the tiles' shift clocks on the global routes"
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_shift_clocks.rpt
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

# Functional setup guard
# A hold cell goes only where the functional setup slack at SS of every pin
# that it delays, less the delay of the hold cells in front of that pin,
# stays at the guard or more. On the f2 run the 60 ps guard was set against
# the setup paths of the functional stage and repair picked HB4xp67 cells
# of 189 to 202 ps at SS on the event outputs of shards 6 and 7, whose
# functional slack was 71 to 118 ps, and functional setup fell to -189.3 ps.
set setup_slack {}
set stream [open $build/reports/8_groute.setup_slack.txt]
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set setup_slack {*}$line
}
close $stream
puts "top: functional setup slack of [dict size $setup_slack] pins read"

proc functional_slack {name} {
    global setup_slack guard_reach
    return [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $guard_reach}]
}

# Repair hold on the chains and the tile pins, with the route's margin at the tiles' clock pins
tile_route_margins shift
set_routing_layers -signal $router_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
unset_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
set added [hold_cells_at_endpoints shift_hold $hold_margin 6 functional_slack $hold_setup_guard 1]
puts "top: [llength $added] shift-mode hold cells on the global routes"
set left 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[incr left] <= 20} {
        puts [format "top: %s left at %.1f ps of shift hold with the route margin, %.1f ps of functional setup" $name \
            [get_property $path_end slack] [functional_slack $name]]
    }
}
puts "top: $left endpoints left under 0 ps of shift hold with the route margin"
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_shift.rpt

# Repair slew over the delay cells, which may drive a long wire from an
# SRAM pin's driver (as in the functional stage), on placement estimates
# (EST-0104 on the global routes' own)
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_shift_slew.rpt

# Report the worst paths
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/8_groute_shift_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $build/reports/8_groute_shift_timing.rpt
report_tns >> $build/reports/8_groute_shift_timing.rpt
puts "top: shift mode repaired, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_hold "shift mode repaired, with the route margin"
set_clock_uncertainty -hold 8 [get_pins {g_shard[*].u_shard/scan_clk*}]
report_hold "shift mode repaired"

# Add any overflow of the incremental route to the count
set stream [open $build/reports/8_groute_overflow.txt]
set overflow [string trim [read $stream]]
close $stream
set last [lindex [lmap name {8_groute_congestion_shift_slew 8_groute_congestion_shift} {
    expr {[file exists $build/reports/$name.rpt] ? "$build/reports/$name.rpt" : [continue]}
}] 0]
if {$last ne ""} {
    set stream [open $last]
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
