# Elbaite-TQ top hold patch on the extracted routes

source $::env(TOP_ROOT)/flow/top/patch_common.tcl

set mode $::env(TOP_ECO_MODE)
set source $::env(TOP_ECO_SOURCE)
set target $::env(TOP_ECO_TARGET)

# Read the routed database and its extraction
if {$mode eq "shift"} { use_shift_views }
read_database $build/$source.odb $mode
set_dont_use $dont_use
set block [ord::get_db_block]
# New nets keep a placement estimate, the routed ones take the extraction
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $source_spef }
read_sdc $root/constraints/elbaite_tq.$mode.sdc
set_propagated_clock [all_clocks]
source $root/flow/top/boundary.tcl
tile_view_hold_margins
patch_report "$mode mode on $source"
report_hold "$mode mode on $source"

# Read the functional setup guard. An endpoint that the functional patch
# gave a cell is listed again after it, with that cell's delay taken off.
set guard {}
set stream [open $build/reports/$patch_target.setup_guard.txt]
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set guard {*}$line
}
close $stream

set changed {}
set added {}
set wired [wired_spans]

# Move the port pins that stand too near a supply strap on their layer
# The pin stage keeps 0.05 um beside each strap that runs out to the die's
# edge, which left hwdata[13] 0.038 um below a VSS strap on M6: the one
# marker of the first detailed route (wide-metal spacing). A pin moves by
# whole tracks, away from the strap, to the first place that keeps the
# layer's wide-metal spacing (0.072 um on M4 and M6) from every strap and
# the plain spacing from every other pin. Its net is routed again.
proc nearest {horizontal box shapes} {
    lassign $box x0 y0 x1 y1
    set best 1e18
    set side 0
    foreach shape $shapes {
        lassign $shape s0 t0 s1 t1
        if {$horizontal ? ($s1 <= $x0 || $s0 >= $x1) : ($t1 <= $y0 || $t0 >= $y1)} continue
        set gap [expr {$horizontal ? max($t0 - $y1, $y0 - $t1) : max($s0 - $x1, $x0 - $s1)}]
        if {$gap < $best} {
            set best $gap
            set side [expr {$horizontal ? ($t0 >= $y1 ? 1 : -1) : ($s0 >= $x1 ? 1 : -1)}]
        }
    }
    return [list $best $side]
}
if {$mode eq "func"} {
    set limit [ord::microns_to_dbu 0.072]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict for {layer list} $pins {
        if {![dict exists $straps $layer]} continue
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
        set pitch [$tech_layer getPitch]
        foreach entry $list {
            lassign $entry name x0 y0 x1 y1
            lassign [nearest $horizontal [list $x0 $y0 $x1 $y1] [dict get $straps $layer]] gap side
            if {$gap >= $limit} continue
            set others [lmap other $list { expr {[lindex $other 0] eq $name ? [continue] : [lrange $other 1 4]} }]
            for {set step 1} {$step <= 16} {incr step} {
                set shift [expr {-$side * $step * $pitch}]
                set box [expr {$horizontal ? [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]] : [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]}]
                if {[lindex [nearest $horizontal $box [dict get $straps $layer]] 0] >= $limit &&
                    [lindex [nearest $horizontal $box $others] 0] >= [$tech_layer getSpacing]} break
            }
            if {$step > 16} { error "no place for pin $name clear of the straps on $layer" }
            lassign $box bx0 by0 bx1 by1
            place_pin -pin_name $name -layer $layer -force_to_die_boundary \
                -location [list [ord::dbu_to_microns [expr {($bx0 + $bx1) / 2}]] [ord::dbu_to_microns [expr {($by0 + $by1) / 2}]]] \
                -pin_size [list [ord::dbu_to_microns [expr {$bx1 - $bx0}]] [ord::dbu_to_microns [expr {$by1 - $by0}]]]
            dict set changed [[[$block findBTerm $name] getNet] getName] 1
            puts [format "top: pin %s moved %.3f um on %s, %.3f um from a strap" $name [ord::dbu_to_microns $shift] $layer [ord::dbu_to_microns $gap]]
        }
    }
}

# Buffer the nets still over the slew limit
# The setup stage took the drivers of these pins one flavour faster up to
# SLVT. A pin that is still over gets a strong buffer in front of every
# load, at the loads' centre, so that the driver's long wire carries one
# pin. A buffer at the driver cannot help a net whose wire sets its slew:
# on the release 1.1 top the scan enable net of shard 2's queue, 66 loads
# behind a BUFx24, read 307.5 ps in LVT and 305.8 ps in SLVT, and a BUFx6f
# at that driver gave 327.6 ps at sign-off.
if {$mode eq "func"} {
    set done {}
    set index 0
    foreach pin [get_pins *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $patch_slew_limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} continue
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
        set x [expr {round($sum_x / double([llength $loads]))}]
        set y [expr {round($sum_y / double([llength $loads]))}]
        set slew [get_property $pin slew_max]
        insert_buffer -buffer_cell $patch_slew_buffer -load_pins $loads -buffer_name "eco_slew_[incr index]" \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set inst ""
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
        if {$inst eq "" || ![string match eco_slew_* [$inst getName]]} { error "no slew buffer in front of [get_full_name $pin]" }
        dict set done [[[sta::sta_to_db_pin $pin] getNet] getName] 1
        # Keep the strong buffer clear of every held M2 wire, because a
        # wire across it left its output pin no access on the h1 trial
        join_regions
        set moved [place_on_free_sites $inst $patch_reach $wired 0]
        lappend added [$inst getName]
        puts [format "top: %s buffers %s (%.1f ps at SS, %d loads), %.2f um from the loads' centre" [$inst getName] [$net getName] $slew [llength $loads] $moved]
    }
    puts "top: $index nets over $patch_slew_limit ps of slew buffered"
}

# Put delay cells in front of the endpoints under the target
# A tile's input takes its cell at the pin. An SRAM pin takes it at the
# pin's driver, among the write-data registers and their buffers, since the
# SRAM's edge has no rows: on the g1 run wd_in[37] of shard 3 kept +6.8 ps
# of shift-mode hold at FF because this stage refused SRAM pins. There a
# strong buffer follows the delay cell and drives the wire to the pin.
unset_dont_use [get_lib_cells */$patch_cell]

# The hold path's own branch, behind an endpoint without setup room
# An endpoint whose setup path and hold path part before it can take its
# delay cell on a gate input that only the hold path crosses. On the t8 run
# the release ports' data registers missed hold at FF on the path from
# release_ready through the NOR2 of the port's ready term into one input of
# an AOI21, while their setup path came through the AOI21's other inputs;
# the endpoint's own setup slack kept the cell off. This walks back from the
# endpoint through the gates that drive it, each time along the input with
# the worst hold slack, and returns the first input that has the setup guard
# and the cell's own delay to spare, or "" where a register, a tile, a port
# or a fourth gate comes first.
proc hold_side_pin {pin} {
    global patch_setup_guard patch_hold_target patch_side_cost
    for {set level 0} {$level < 4} {incr level} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} { return "" }
        set master [[[sta::sta_to_db_pin [lindex $drivers 0]] getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} { return "" }
        set worst ""
        set worst_hold 1e30
        foreach input [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction == input"] {
            set hold [get_property $input slack_min]
            if {$hold < $worst_hold} {
                set worst $input
                set worst_hold $hold
            }
        }
        if {$worst eq "" || $worst_hold >= $patch_hold_target} { return "" }
        if {[get_property $worst slack_max] >= $patch_setup_guard + $patch_side_cost} { return $worst }
        set pin $worst
    }
    return ""
}

# A strong buffer in front of load pins, at a spot, kept clear of every
# held M2 wire, since a wire across the buffer left its output pin no
# access on the h1 trial
proc drive_buffer {loads name x y} {
    global patch_drive_buffer patch_reach wired
    set load_name [get_full_name [lindex $loads 0]]
    insert_buffer -buffer_cell $patch_drive_buffer -load_pins $loads -buffer_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set inst ""
    foreach driver [[[sta::sta_to_db_pin [get_pins $load_name]] getNet] getITerms] {
        if {[$driver isOutputSignal]} { set inst [$driver getInst] }
    }
    if {$inst eq "" || ![string match ${name}* [$inst getName]] || [[$inst getMaster] getName] ne $patch_drive_buffer} {
        error "no drive buffer $name in front of $load_name"
    }
    join_regions
    place_on_free_sites $inst $patch_reach $wired 0
    return $inst
}

set left {}
set patched {}
for {set round 1} {$round <= $patch_rounds && [sta::worst_slack_cmd min] < $patch_hold_target * 1e-12} {incr round} {
    set count 0
    # Take the endpoints' names first, since a path end is gone once the netlist changes
    set names {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $patch_hold_target] {
        dict set names [get_full_name [get_property $path_end endpoint]] 1
    }
    # Read the slacks before the netlist changes, since each read after a change times the design again
    foreach name [dict keys $names] {
        set pin [get_pins $name]
        dict set names $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    dict for {name slacks} $names {
        lassign $slacks mode_setup hold
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [dict exists $left $name]} continue
        if {![$iterm isInputSignal]} {
            dict set left $name "not a cell's input"
            continue
        }
        set func_setup [expr {$mode eq "func" ? $mode_setup : [dict exists $guard $name] ? [dict get $guard $name] : $patch_setup_guard}]
        set side ""
        if {$func_setup < $patch_setup_guard} {
            if {$mode eq "func"} { set side [hold_side_pin $pin] }
            if {$side eq ""} {
                dict set left $name [format "functional setup %.1f ps" $func_setup]
                continue
            }
            set side_setup [get_property $side slack_max]
            set pin $side
            set iterm [sta::sta_to_db_pin $pin]
        }
        if {$mode eq "shift" && $mode_setup < $patch_shift_setup_guard} {
            dict set left $name [format "shift setup %.1f ps" $mode_setup]
            continue
        }
        set spot $iterm
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master getName] ne $tile_master} {
            foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set spot $other } }
            if {$func_setup < $patch_setup_guard + $patch_side_cost} {
                dict set left $name [format "functional setup %.1f ps, under the guard and the drive buffer's cost" $func_setup]
                continue
            }
        }
        lassign [$spot getAvgXY] found x y
        set cell_name "eco_${mode}_${round}_[incr count]"
        set load_name [get_full_name $pin]
        insert_buffer -buffer_cell $patch_cell -load_pins $pin -buffer_name $cell_name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        # Find the new cell by its output, since its name may carry a suffix
        set inst ""
        foreach driver [[[sta::sta_to_db_pin [get_pins $load_name]] getNet] getITerms] {
            if {[$driver isOutputSignal]} { set inst [$driver getInst] }
        }
        if {$inst eq "" || ![string match ${cell_name}* [$inst getName]] || [[$inst getMaster] getName] ne $patch_cell} {
            error "no delay cell $cell_name in front of $load_name"
        }
        join_regions
        set moved [place_on_free_sites $inst $patch_reach $wired]
        lappend added [$inst getName]
        dict set patched $name 1
        if {$spot ne $iterm} {
            set drive [drive_buffer [get_pins $load_name] "eco_${mode}_drive_${round}_$count" $x $y]
            lappend added [$drive getName]
            puts [format "top: %s drives %s behind %s" [$drive getName] $load_name [$inst getName]]
        }
        if {$side ne ""} {
            dict set patched $load_name 1
            puts [format "top: %s in front of %s on the hold path to %s (hold %.1f ps, functional setup %.1f ps there, %.1f ps at the endpoint), %.2f um from its spot" \
                [$inst getName] $load_name $name $hold $side_setup $func_setup $moved]
        } else {
            puts [format "top: %s in front of %s (hold %.1f ps, functional setup %.1f ps), %.2f um from its spot" \
                [$inst getName] $name $hold $func_setup $moved]
        }
    }
    patch_report "$mode hold round $round, $count delay cells"
    if {!$count} break
}
dict for {name why} $left {
    puts [format "top: %s left at %.1f ps of hold: %s" $name [get_property [get_pins $name] slack_min] $why]
}

# Check the slew of the new cells' own nets at SS
# On the t9 run the slew check ran only before the delay cells went in, and
# nine pins of the cells' nets missed the limit in sign-off. A delay cell
# whose output is still over the slew threshold gets a drive buffer beside
# it in front of every load.
set drives 0
foreach inst_name $added {
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] ne $patch_cell} continue
    set output [get_pins $inst_name/Y]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set slew 0
    foreach load $loads { set slew [expr {max($slew, [get_property $load slew_max])}] }
    puts [format "top: %s drives %d loads at %.1f ps of slew at SS" $inst_name [llength $loads] $slew]
    if {$slew < $patch_slew_limit} continue
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
    set drive [drive_buffer $loads "eco_${mode}_slew_drive_[incr drives]" $x $y]
    lappend added [$drive getName]
    puts [format "top: %s drives the loads of %s (%.1f ps at SS)" [$drive getName] $inst_name $slew]
}
puts "top: $drives delay cells over $patch_slew_limit ps of slew took a drive buffer"
report_hold "$mode mode patched"

# Hand the functional cells' cost on to the shift-mode session
if {$mode eq "func"} {
    set stream [open $build/reports/$patch_target.setup_guard.txt a]
    foreach name [dict keys $patched] { puts $stream [format "%s %.1f" $name [get_property [get_pins $name] slack_max]] }
    close $stream
}

# Take the wires off the changed nets, each new cell's input and output
foreach inst_name $added {
    foreach iterm [[$block findInst $inst_name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] 1
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the patched database and the nets to route
set stream [open $build/reports/$patch_target.nets.txt [expr {$mode eq "func" ? "w" : "a"}]]
if {$mode eq "func"} { puts $stream "# Nets that the patch stage routes again, written by its hold sessions" }
foreach name [dict keys $changed] { puts $stream $name }
close $stream
write_db $build/$target.odb
puts "top: $mode mode, [llength $added] new cells, [dict size $changed] nets to route, written to $target.odb"
