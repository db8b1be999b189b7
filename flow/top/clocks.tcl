# Elbaite-TQ top clock tree procedures

# Find the subtree root above a clock pin (a mux output or the port)
proc clock_root_net {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inputs [lmap pin [[$driver getInst] getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
        if {[llength $inputs] != 1} { return $net }
        set net [[lindex $inputs 0] getNet]
    }
    error "no clock root above [[$iterm getInst] getName]"
}

# List the leaf nets below a subtree root
proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "CLK"} { set leaf 1; continue }
            if {[regexp {^(BUF|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

# Measure from a net's driver to a pin, in um
proc driver_distance {net iterm} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1e9 }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    ord::dbu_to_microns [expr {abs($dx - $px) + abs($dy - $py)}]
}

# Read a clock's mean rise arrival at a pin as {corner seconds}
proc pin_arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    if {![llength $pin]} { error "no pin $pin_name" }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} { error "$clock does not reach $pin_name" }
    dict get $arrivals $clock
}

# Put one delay buffer in front of a pin, beside it
proc delay_pin {iterm name} {
    lassign [$iterm getAvgXY] found x y
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin] -buffer_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Disconnect the SRAM clock pins, recording their nets
proc unhang_srams {} {
    global sram_master
    set records {}
    foreach cell [get_cells -filter "ref_name == $sram_master" *] {
        set inst [sta::sta_to_db_inst $cell]
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[$inst getName] has no clock" }
        lappend records [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    return $records
}

# Clock each SRAM from a copy of its nearest leaf buffer
# The copy shares that buffer's input and is placed at the pin, so the SRAM
# sees about the latency of the leaf's registers.
proc hang_srams {records} {
    set block [ord::get_db_block]
    foreach record $records {
        lassign $record name net_name
        set iterm [[$block findInst $name] findITerm clk]

        # Find the nearest leaf
        set best ""
        set best_distance 1e9
        foreach net [clock_leaf_nets [$block findNet $net_name]] {
            set distance [driver_distance $net $iterm]
            if {$distance < $best_distance} { set best $net; set best_distance $distance }
        }
        if {$best eq ""} { error "no leaf of $net_name for $name" }

        # Copy its buffer to the pin
        set leaf [[$best getFirstOutput] getInst]
        set input [lindex [lmap pin [$leaf getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        set suffix [regsub -all {\W} $name _]
        set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$suffix]
        set output_net [odb::dbNet_create $block clknet_sram_$suffix]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $output_net
        $iterm connect $output_net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "top: %s clocked by a copy of %s, which stood %.1f um from its pin" $name [$leaf getName] $best_distance]
    }
}

# Place a leaf buffer among its registers in a notch region
proc notch_leaf_place {buffer group xs ys} {
    set bound [lindex [[$group getRegion] getBoundaries] 0]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set inset [ord::microns_to_dbu 1.08]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {[lindex $xs [expr {[llength $xs] / 2}]] - $width / 2}]
    set y [expr {[lindex $ys [expr {[llength $ys] / 2}]] - $height / 2}]
    $buffer setLocation [expr {min(max($x, [$bound xMin] + $inset), [$bound xMax] - $width - $inset)}] \
        [expr {min(max($y, [$bound yMin] + $inset), [$bound yMax] - $height - $inset)}]
    $buffer setPlacementStatus PLACED
    set old [$buffer getGroup]
    if {$old ne "NULL" && $old ne $group} { $old removeInst $buffer }
    if {[$buffer getGroup] eq "NULL"} { $group addInst $buffer }
}

# Bring the notch leaf buffers into their regions
# The tree builder keeps its buffers off every macro's box, and a tile's box
# covers its notch, so these buffers were left on the spine's edge up to
# 47 um from their registers. A leaf that mixes regions gets a copy of its
# buffer for each region that holds two or more of its registers.
set notch_copies 0
proc home_notch_leaves {} {
    set block [ord::get_db_block]
    set moved 0
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]] || [$buffer isFixed]} continue

        # Sort the sinks by region
        set by_group {}
        set loads {}
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set outputs [lmap pin [$sink getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
            if {![llength $outputs] && ![[$sink getMaster] isBlock]} { lappend loads $sink; continue }
            if {![[$sink getMaster] isSequential]} { incr other; continue }
            set group [$sink getGroup]
            set key [expr {$group ne "NULL" && [regexp {^(strip|band)_} [$group getName]] ? $group : "other"}]
            if {$key eq "other"} { incr other; continue }
            dict lappend by_group $key $iterm
        }
        if {![dict size $by_group]} continue

        # Move a leaf of one region whole
        if {!$other && [dict size $by_group] == 1} {
            set group [lindex [dict keys $by_group] 0]
            set xs {}
            set ys {}
            foreach iterm [dict get $by_group $group] {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            notch_leaf_place $buffer $group $xs $ys
            foreach load $loads { notch_leaf_place $load $group $xs $ys }
            incr moved
            continue
        }

        # Split a mixed leaf by region
        set input [lindex [lmap pin [$buffer getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        set in_pin [[$input getMTerm] getName]
        set out_pin [[$driver getMTerm] getName]
        dict for {group iterms} $by_group {
            if {[llength $iterms] < 2} continue

            # Number the copies across calls, since the stage homes the leaves
            # twice and a second split of one region would reuse a name
            incr split
            set name "clknotch_[incr ::notch_copies]_[regsub -all {\W} [$group getName] _]"
            set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_$name]
            set copy_net [odb::dbNet_create $block clknet_$name]
            $copy_net setSigType CLOCK
            [$copy findITerm $in_pin] connect [$input getNet]
            [$copy findITerm $out_pin] connect $copy_net
            set xs {}
            set ys {}
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $copy_net
            }
            notch_leaf_place $copy $group $xs $ys
        }
    }
    puts "top: notch leaves: $moved leaf buffers moved into their region, $split copies for mixed leaves"
    return [expr {$moved + $split}]
}

# Move registers off trunk nets onto leaves
# A trunk net also drives clock buffers, and its registers hung up to 58 um
# from their buffer. Each goes to the nearest leaf of its own subtree that
# drives registers alone and fewer than the limit.
proc rehang_trunk_registers {limit} {
    set moved 0
    set leaves_of {}
    foreach pin [get_pins */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [set net [$iterm getNet]] eq "NULL"} continue

        # Skip registers on leaf nets
        set trunk 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && ![[[$other getInst] getMaster] isSequential]} { set trunk 1; break }
        }
        if {!$trunk} continue

        # Find the nearest pure leaf
        set root [clock_root_net $iterm]
        if {![dict exists $leaves_of [$root getName]]} { dict set leaves_of [$root getName] [clock_leaf_nets $root] }
        set best ""
        set best_distance [driver_distance $net $iterm]
        foreach leaf [dict get $leaves_of [$root getName]] {
            set pure 1
            set load 0
            foreach other [$leaf getITerms] {
                if {![$other isInputSignal]} continue
                if {![[[$other getInst] getMaster] isSequential]} { set pure 0; break }
                incr load
            }
            if {!$pure || $load >= $limit} continue
            set distance [driver_distance $leaf $iterm]
            if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
        }
        if {$best eq ""} continue

        # Move the register
        puts [format "top: %s moved from trunk net %s to leaf %s, %.1f um from its buffer" [$inst getName] [$net getName] [$best getName] $best_distance]
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    return $moved
}

# Read the tile's internal clock latency from its view
# It is the mean of the early and late rise values, in seconds.
proc tile_internal_latency {view} {
    set stream [open $view]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "$view gives no time unit" }
    set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]

    # Cut out the clk pin group
    set start [string first {pin("clk")} $text]
    if {$start < 0} { set start [string first {pin(clk)} $text] }
    if {$start < 0} { error "$view has no pin clk" }
    set next [string first "pin(" $text [expr {$start + 5}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]

    # Read both clock tree arcs
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;.*?cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[0-9.eE+-\]+)\"\\)" $body -> value]} {
            error "$view gives no $type on clk"
        }
        lappend values $value
    }
    expr {$scale * ([lindex $values 0] + [lindex $values 1]) / 2}
}

# Report insertion delay and skew by subtree and corner
# The arrivals are the mean of early and late, as the port budgets take them.
proc clock_report {report} {
    global tile_master sram_master tile_lib
    set stream [open $report w]

    # Report the subtrees
    set means {}
    dict for {clock pins} [::clock_arrival::latencies [list $tile_master $sram_master]] {
        set arrivals {}
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set root [[clock_root_net [$inst findITerm CLK]] getName]
            dict for {corner seconds} $corners { dict lappend arrivals [list $corner $root] $seconds }
        }
        foreach key [lsort [dict keys $arrivals]] {
            lassign $key corner root
            set times [lsort -real [dict get $arrivals $key]]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $clock $corner $root $mean
            puts $stream [format "%-8s %-8s %-34s %5d sinks  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
                $clock $corner [string map {\\ {}} $root] [llength $times] [expr {1e12 * [lindex $times 0]}] [expr {1e12 * $mean}] \
                [expr {1e12 * [lindex $times end]}] [expr {1e12 * ([lindex $times end] - [lindex $times 0])}]]
        }
    }

    # Report the subtree spread
    dict for {clock corners} $means {
        dict for {corner roots} $corners {
            set values [dict values $roots]
            puts $stream [format "%-8s %-8s spread of the subtree means %5.1f ps" $clock $corner \
                [expr {1e12 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]]
        }
    }

    # Compare the SRAM clock pins
    foreach cell [get_cells -filter "ref_name == $sram_master" *] {
        set inst [sta::sta_to_db_inst $cell]
        set iterm [$inst findITerm clk]
        set root [[clock_root_net $iterm] getName]
        dict for {corner seconds} [pin_arrival [$inst getName]/clk core_clk] {
            set own [dict get $means core_clk $corner $root]
            puts $stream [format "%-8s %-8s %-34s SRAM clock pin %6.1f ps, its subtree's registers %6.1f ps" core_clk $corner \
                [string map {\\ {}} [$inst getName]] [expr {1e12 * $seconds}] [expr {1e12 * $own}]]
        }
    }

    # Compare the tile clock pins
    # A black-box tile pin has no timing node, so the tiles are reported
    # only when they have a view.
    if {$tile_lib eq ""} {
        puts $stream "tile clock pins not reported: the tiles have no timing view"
    } else {
        foreach cell [get_cells -filter "ref_name == $tile_master" *] {
            set inst [sta::sta_to_db_inst $cell]
            dict for {corner seconds} [pin_arrival [$inst getName]/clk core_clk] {
                set registers [expr {[tcl::mathop::+ {*}[dict values [dict get $means core_clk $corner]]] / [dict size [dict get $means core_clk $corner]]}]
                set view [string map [list CORNER $corner] $tile_lib]
                if {![file exists $view]} { set view [string map {CORNER slow} $tile_lib] }
                set inside [tile_internal_latency $view]
                puts $stream [format "%-8s %-8s %-34s tile clock pin %6.1f ps + internal %6.1f ps = %6.1f ps, top registers %6.1f ps" \
                    core_clk $corner [string map {\\ {}} [$inst getName]] [expr {1e12 * $seconds}] [expr {1e12 * $inside}] \
                    [expr {1e12 * ($seconds + $inside)}] [expr {1e12 * $registers}]]
            }
        }
    }
    close $stream
    puts "top: wrote $report"
}

# Balance the tiles against the top's registers at the slow corner
# While a tile is late beyond the tolerance, every core mux gets one more
# buffer. Then each early tile gets one buffer at its clock pin. One buffer
# step is under twice the tolerance, so a delayed tile never overshoots.
proc balance_tiles {internal tolerance} {
    global tile_master tile_clock_driver
    set block [ord::get_db_block]
    set corner slow
    set tiles [lmap cell [get_cells -filter "ref_name == $tile_master" *] { sta::sta_to_db_inst $cell }]

    # Drive each tile clock pin from a strong buffer
    # The pin carries the tile's own wire to its first gate (16.7 fF), which
    # a delay buffer drove with 142 ps of slew. The wires are estimated
    # again first, because the SRAM clock pins have just been connected.
    estimate_parasitics -placement
    set drivers {}
    foreach inst $tiles {
        set suffix [regsub -all {\W} [$inst getName] _]
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found x y
        set name tile_clock_driver_$suffix
        insert_buffer -buffer_cell $tile_clock_driver -load_pins [get_pins "[$inst getName]/clk"] -buffer_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        # Find the driver by its net, since insert_buffer renames it
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} { dict set drivers [$inst getName] [$pin getInst] }
        }
    }

    for {set step 0} {$step < 24} {incr step} {
        # Measure each tile against the top
        estimate_parasitics -placement
        lassign [::clock_arrival::measure core_clk] name pins means
        set registers [dict get $means $corner]
        set gaps {}
        foreach inst $tiles {
            set pin "[$inst getName]/clk"
            set gap [expr {$registers - [dict get [pin_arrival $pin core_clk] $corner] - $internal}]
            puts [format "top: %s registers %+.1f ps from the top's (%.1f ps)" [string map {\\ {}} [$inst getName]] \
                [expr {-1e12 * $gap}] [expr {1e12 * $registers}]]
            lappend gaps [list $inst $gap]
        }
        set values [lmap entry $gaps { lindex $entry 1 }]

        # Delay the core muxes while a tile is late
        # Their inputs are found through the tree's buffers from the port,
        # so each step adds a buffer next to the mux.
        if {[tcl::mathfunc::min {*}$values] < -$tolerance} {
            set mux_inputs {}
            set pending [list [[$block findBTerm core_clk] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set sink [$iterm getInst]
                    set master [[$sink getMaster] getName]
                    if {$master eq $tile_master} continue
                    if {[regexp {^(BUF|INV)} $master]} {
                        foreach out [$sink getITerms] { if {[$out isOutputSignal]} { lappend pending [$out getNet] } }
                    } else {
                        lappend mux_inputs $iterm
                    }
                }
            }
            set index 0
            foreach iterm $mux_inputs { delay_pin $iterm "core_clock_delay_${step}_[incr index]" }
            continue
        }

        # Delay the early tiles
        set early [lmap entry $gaps { expr {[lindex $entry 1] > $tolerance ? [lindex $entry 0] : [continue]} }]
        if {![llength $early]} { return $step }
        foreach inst $early {
            set driver [dict get $drivers [$inst getName]]
            delay_pin [$driver findITerm A] "tile_clock_delay_${step}_[regsub -all {\W} [$inst getName] _]"
        }
    }
    error "the tiles' and the top's clocks are still apart after 24 buffers"
}

# Bring the port registers to their clock's mean arrival
# The port budgets count from the mean at both corners. A register off it
# moves to the leaf in reach whose registers arrive nearest the mean, or
# gets a delay buffer when it stays early.
proc balance_port_registers {tolerance reach} {
    set block [ord::get_db_block]

    # Collect the port registers
    # Registers whose D a data input reaches through logic, and those whose
    # output reaches a data output. The walk stops at registers and macros.
    # It follows the netlist because find_timing_paths here left the next
    # estimate_parasitics failing with EST-0104.
    set sources {}
    foreach clock [all_clocks] { foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] } }
    set port_ends {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $sources || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set seen [dict create [$net getName] 1]
        set pending [list $net]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            set iterms [expr {$forward ? [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] \
                                       : [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]}]
            foreach iterm $iterms {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {!$forward || [[$iterm getMTerm] getName] eq "D"} { dict set port_ends [$inst getName] 1 }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set next [$other getNet]
                    if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                    if {[$next getSigType] in {POWER GROUND CLOCK}} continue
                    dict set seen [$next getName] 1
                    lappend pending $next
                }
            }
        }
    }
    set registers [dict keys $port_ends]

    # Move and delay in rounds
    # A register moves only once, and only to a leaf under the leaf limit.
    # Without these bounds, registers went back and forth between rounds and
    # one leaf took 44.
    set done {}
    for {set round 0} {$round < 4} {incr round} {
        set taken {}
        estimate_parasitics -placement
        set moved 0
        set delayed 0
        set left {}
        set moves {}
        set early {}
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            lassign [::clock_arrival::measure $clock] name pins means
            if {![dict size $means]} continue

            # Average each leaf's arrivals
            set leaves {}
            set offsets {}
            dict for {pin corners} $pins {
                set inst [sta::sta_to_db_inst [$pin instance]]
                set net [[$inst findITerm CLK] getNet]
                dict for {corner seconds} $corners { dict lappend leaves [$net getName] $corner $seconds }
                dict set offsets [$inst getName] [dict map {corner seconds} $corners { expr {$seconds - [dict get $means $corner]} }]
            }
            set leaf_offsets [dict map {net list} $leaves {
                set sums {}
                set counts {}
                foreach {corner seconds} $list { dict incr counts $corner; dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $seconds : $seconds}] }
                dict map {corner sum} $sums { expr {$sum / [dict get $counts $corner] - [dict get $means $corner]} }
            }]

            # Choose a leaf or a delay
            set subtrees {}
            foreach name $registers {
                if {![dict exists $offsets $name]} continue
                set worst [tcl::mathfunc::max {*}[lmap value [dict values [dict get $offsets $name]] { expr {abs($value)} }]]
                if {$worst <= $tolerance} continue
                set inst [$block findInst $name]
                set iterm [$inst findITerm CLK]
                set root [[clock_root_net $iterm] getName]
                if {![dict exists $subtrees $root]} { dict set subtrees $root [clock_leaf_nets [$block findNet $root]] }
                if {[dict exists $done $name]} {
                    lappend left [format "%s %s (moved before)" [string map {\\ {}} $name] [dict map {corner value} [dict get $offsets $name] { format %.1f [expr {1e12 * $value}] }]]
                    continue
                }
                set best ""
                set best_worst $worst
                foreach net [dict get $subtrees $root] {
                    if {![dict exists $leaf_offsets [$net getName]] || [driver_distance $net $iterm] > $reach} continue
                    set load [expr {[llength [$net getITerms]] - 1 + ([dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0)}]
                    if {$load >= $::clock_leaf_limit} continue
                    set leaf_worst [tcl::mathfunc::max {*}[lmap value [dict values [dict get $leaf_offsets [$net getName]]] { expr {abs($value)} }]]
                    if {$leaf_worst < $best_worst} { set best $net; set best_worst $leaf_worst }
                }
                if {$best ne "" && $best_worst <= $tolerance} {
                    lappend moves $iterm $best
                    dict incr taken [$best getName]
                    dict set done $name 1
                    incr moved
                } elseif {[tcl::mathfunc::max {*}[dict values [dict get $offsets $name]]] < -$tolerance} {
                    dict lappend early [[$iterm getNet] getName] $iterm
                } else {
                    lappend left [format "%s %s" [string map {\\ {}} $name] [dict map {corner value} [dict get $offsets $name] { format %.1f [expr {1e12 * $value}] }]]
                }
            }
        }

        # Move the registers
        # The moves go through the timer's own netlist edits, which keep the
        # estimated parasitics in step.
        foreach {iterm net} $moves {
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            disconnect_pin [get_nets -of_objects $pin] $pin
            set driver [$net getFirstOutput]
            connect_pin [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] $pin
        }

        # Delay the early registers, one buffer a leaf
        # insert_buffer stops with EST-0104 after the moves unless the
        # parasitics are estimated again.
        if {[llength $moves]} { estimate_parasitics -placement }
        dict for {net iterms} $early {
            set pins_list [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/CLK" }]
            lassign [[lindex $iterms 0] getAvgXY] found x y
            insert_buffer -buffer_cell $::delay_buffer -load_pins $pins_list -buffer_name "port_clock_delay_${round}_[incr delayed]" \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        puts "top: port registers, round $round: $moved moved to another leaf, $delayed delay buffers, [llength $left] late with no leaf in reach"
        if {!$moved && !$delayed} break
    }
    foreach line $left { puts "top: port register still off the mean: $line" }
    return [llength $left]
}

# Narrow a clock's register arrivals at the slow corner
# The builder balances each subtree alone, but the branches that
# -repair_clock_nets buffers later, and the AND gate shared by three groups,
# leave whole branches up to 150 ps apart. Each round delays every early
# branch by one buffer unless that makes it later than the latest register.
proc compress_tree {clock window step} {
    set block [ord::get_db_block]
    set corner slow
    set inserted 0
    for {set round 0} {$round < 16} {incr round} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure $clock] name pins means

        # Span the registers below each tree net
        set spans {}
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set seconds [dict get $corners $corner]
            set net [[$inst findITerm CLK] getNet]
            for {set depth 0} {$depth < 64} {incr depth} {
                set name [$net getName]
                if {[dict exists $spans $name]} {
                    lassign [dict get $spans $name] low high
                    dict set spans $name [list [expr {min($low, $seconds)}] [expr {max($high, $seconds)}]]
                } else {
                    dict set spans $name [list $seconds $seconds]
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] { lindex $span 1 }]]
        set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] { lindex $span 0 }]]
        set floor [expr {$latest - $window}]
        puts [format "top: %s round %d, registers from %.1f to %.1f ps at the slow corner" $clock $round [expr {1e12 * $earliest}] [expr {1e12 * $latest}]]
        if {$earliest >= $floor} break

        # Search down from the nets that no tree buffer drives
        set pending [lmap name [dict keys $spans] {
            set driver [[$block findNet $name] getFirstOutput]
            expr {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] ? $name : [continue]}
        }]
        set delayed 0
        while {[llength $pending]} {
            set pending [lassign $pending name]
            foreach iterm [[$block findNet $name] getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL" || ![dict exists $spans [$out getName]]} continue
                lassign [dict get $spans [$out getName]] low high
                if {$low >= $floor} continue
                if {$high + $step <= $latest} {
                    delay_pin $iterm "tree_delay_${round}_[incr delayed]_[regsub -all {\W} $clock _]"
                } else {
                    lappend pending [$out getName]
                }
            }
        }
        incr inserted $delayed
        puts "top: $clock round $round, $delayed branches delayed by one buffer"
        if {!$delayed} break
    }
    return $inserted
}
