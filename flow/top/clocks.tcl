# Elbaite-TQ clock tree procedures

# Net that roots the subtree of a clock pin: the output of the first cell
# upstream that is neither a buffer nor an inverter (a clock mux), or the port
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

# Nets of a subtree below its root that drive register clock pins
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

# Distance in um between the driver of a net and a pin
proc driver_distance {net iterm} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1e9 }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    ord::dbu_to_microns [expr {abs($dx - $px) + abs($dy - $py)}]
}

# Put the leaf buffers of the notch registers into their notch region, at
# the middle of their registers. The tree builder keeps its buffers off every
# macro's bounding box, and a tile's box covers its notch, so it set the
# strips' leaf buffers on the spine's edge, up to 47 um from their registers
# (100.5 ps of clock slew at TT on the c1 top). A leaf whose registers all
# stand in one region moves there whole, with the builder's dummy loads on
# it. A leaf that mixes registers of one region with others gives that
# region's registers a copy of its buffer, driven from the same net, when
# they are at least two. Returns the number of buffers moved or added.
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
        # Registers by group, and the dummy loads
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
        set input [lindex [lmap pin [$buffer getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        set in_pin [[$input getMTerm] getName]
        set out_pin [[$driver getMTerm] getName]
        dict for {group iterms} $by_group {
            if {[llength $iterms] < 2} continue
            set name "clknotch_[incr split]_[regsub -all {\W} [$group getName] _]"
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

# Move each register that hangs on a trunk net of the tree (one that also
# drives clock buffers) to the nearest leaf of its own subtree, a net that
# drives registers alone and fewer than the leaf limit. On the first tree
# with notch leaves, two notch registers hung 41 and 58 um from a trunk
# buffer, and four fabric registers about 52 um from theirs. Returns the
# number of registers moved.
proc rehang_trunk_registers {limit} {
    set block [ord::get_db_block]
    set moved 0
    set leaves_of {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        set trunk 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && ![[[$other getInst] getMaster] isSequential]} { set trunk 1; break }
        }
        if {!$trunk} continue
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
        puts [format "top: %s moved from trunk net %s to leaf %s, %.1f um from its buffer" [$inst getName] [$net getName] [$best getName] $best_distance]
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    return $moved
}

# Take the SRAMs' clock pins off the tree's nets and give back where they were
proc unhang_srams {} {
    global sram_master
    set records {}
    foreach inst [macros_of $sram_master] {
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[$inst getName] has no clock" }
        lappend records [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    return $records
}

# Hang each SRAM on its own subtree: a copy of the leaf buffer that stands
# nearest its clock pin, driven from that buffer's input and placed at the
# pin, so that the SRAM sees about the latency of the registers on that leaf
proc hang_srams {records} {
    set block [ord::get_db_block]
    foreach record $records {
        lassign $record name net_name
        set iterm [[$block findInst $name] findITerm clk]
        set best ""
        set best_distance 1e9
        foreach net [clock_leaf_nets [$block findNet $net_name]] {
            set distance [driver_distance $net $iterm]
            if {$distance < $best_distance} { set best $net; set best_distance $distance }
        }
        if {$best eq ""} { error "no leaf of $net_name for $name" }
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

# Mean of the early and late rise latency of the tile's clock port, read
# from its Liberty view, in seconds
proc tile_internal_latency {view} {
    set stream [open $view]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "$view gives no time unit" }
    set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
    set start [string first {pin("clk")} $text]
    if {$start < 0} { set start [string first {pin(clk)} $text] }
    if {$start < 0} { error "$view has no pin clk" }
    set next [string first "pin(" $text [expr {$start + 5}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;.*?cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[0-9.eE+-\]+)\"\\)" $body -> value]} {
            error "$view gives no $type on clk"
        }
        lappend values $value
    }
    expr {$scale * ([lindex $values 0] + [lindex $values 1]) / 2}
}

# Mean rise arrival of the clock at a pin, {corner seconds}
proc pin_arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    if {![llength $pin]} { error "no pin $pin_name" }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} { error "$clock does not reach $pin_name" }
    dict get $arrivals $clock
}

# Insertion delay and skew of each subtree at every corner, with the
# SRAMs' and tiles' clock pins. The arrivals are the mean of early and late,
# as the port budgets take them.
proc clock_report {report} {
    global tile_master sram_master tile_lib
    set block [ord::get_db_block]
    set stream [open $report w]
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
    dict for {clock corners} $means {
        dict for {corner roots} $corners {
            set values [dict values $roots]
            puts $stream [format "%-8s %-8s spread of the subtree means %5.1f ps" $clock $corner \
                [expr {1e12 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]]
        }
    }

    # Macro clock pins against their own subtree's registers
    foreach inst [macros_of $sram_master] {
        set iterm [$inst findITerm clk]
        set root [[clock_root_net $iterm] getName]
        dict for {corner seconds} [pin_arrival [$inst getName]/clk core_clk] {
            set own [dict get $means core_clk $corner $root]
            puts $stream [format "%-8s %-8s %-34s SRAM clock pin %6.1f ps, its subtree's registers %6.1f ps" core_clk $corner \
                [string map {\\ {}} [$inst getName]] [expr {1e12 * $seconds}] [expr {1e12 * $own}]]
        }
    }
    # A black-box tile pin has no timing node, so the tiles are reported only with a view
    if {$tile_lib eq ""} {
        puts $stream "tile clock pins not reported: the tiles have no timing view"
    }
    foreach inst [expr {$tile_lib eq "" ? {} : [macros_of $tile_master]}] {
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
    close $stream
    puts "top: wrote $report"
}

# Input pins of the clock muxes that the core clock reaches through the
# tree's buffers, the points ahead of every core subtree of the top
proc core_mux_inputs {} {
    global tile_master
    set block [ord::get_db_block]
    set found {}
    set pending [list [[$block findBTerm core_clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $tile_master} continue
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend pending [$out getNet] } }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Put one buffer in front of a pin, beside it
proc delay_pin {iterm name} {
    lassign [$iterm getAvgXY] found x y
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin] -buffer_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Balance every tile's registers against the top's core registers at the
# slow corner. The tile's registers stand behind its clock pin by the
# internal latency that its view gives. While any tile is late beyond the
# tolerance, every core mux gets one more buffer ahead of it. Then each tile
# that is early beyond the tolerance gets one buffer at its clock pin, until
# every tile is within the tolerance on both sides. One buffer step is
# smaller than twice the tolerance, so a delayed tile never overshoots.
proc balance_tiles {internal tolerance} {
    global tile_master tile_clock_driver
    set corner slow

    # Drive each tile's clock pin from a strong buffer beside it. The pin
    # carries the tile's own wire to its first gate (16.7 fF in the view),
    # which a delay buffer drove with 142 ps of slew in the flat timing of the
    # first routed top. Delay buffers go ahead of this driver. The SRAMs'
    # clock pins were just joined in the database, so the wires are
    # estimated again first.
    estimate_parasitics -placement
    set drivers {}
    foreach inst [macros_of $tile_master] {
        set suffix [regsub -all {\W} [$inst getName] _]
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found x y
        set name tile_clock_driver_$suffix
        insert_buffer -buffer_cell $tile_clock_driver -load_pins [get_pins "[$inst getName]/clk"] -buffer_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        # insert_buffer appends a number to the name, so the driver is found on the net
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} { dict set drivers [$inst getName] [$pin getInst] }
        }
    }
    for {set step 0} {$step < 24} {incr step} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure core_clk] name pins means
        set registers [dict get $means $corner]
        set gaps {}
        foreach inst [macros_of $tile_master] {
            set pin "[$inst getName]/clk"
            set gap [expr {$registers - [dict get [pin_arrival $pin core_clk] $corner] - $internal}]
            puts [format "top: %s registers %+.1f ps from the top's (%.1f ps)" [string map {\\ {}} [$inst getName]] \
                [expr {-1e12 * $gap}] [expr {1e12 * $registers}]]
            lappend gaps [list $inst $gap]
        }
        set values [lmap entry $gaps { lindex $entry 1 }]
        if {[tcl::mathfunc::min {*}$values] < -$tolerance} {
            set index 0
            foreach iterm [core_mux_inputs] { delay_pin $iterm "core_clock_delay_${step}_[incr index]" }
            continue
        }
        set early [lmap entry $gaps { expr {[lindex $entry 1] > $tolerance ? [lindex $entry 0] : [continue]} }]
        if {![llength $early]} { return $step }
        foreach inst $early {
            set driver [dict get $drivers [$inst getName]]
            delay_pin [$driver findITerm A] "tile_clock_delay_${step}_[regsub -all {\W} [$inst getName] _]"
        }
    }
    error "the tiles' and the top's clocks are still apart after 24 buffers"
}

# Registers that start or end a path at a data port: those whose data input
# a port reaches through logic, and those whose output reaches a port. The
# search follows the netlist and stops at registers, tiles and SRAMs; clock
# ports are left out. (find_timing_paths here left the next
# estimate_parasitics with EST-0104.)
proc port_registers {} {
    set block [ord::get_db_block]
    set sources {}
    foreach clock [all_clocks] { foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] } }
    set found {}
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
                    if {!$forward || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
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
    return [dict keys $found]
}

# Bring the registers on port paths within a tolerance of their clock's mean
# arrival at both corners, since the port budgets count from that mean. A
# register off the mean moves to the leaf of its own subtree, within reach,
# whose registers arrive nearest the mean; one that stays early gets a delay
# buffer in front of its clock pin. The leaf estimate is the mean arrival of
# the leaf's registers, so a moved register's own wire is not counted.
proc balance_port_registers {tolerance reach} {
    set block [ord::get_db_block]
    set registers [port_registers]
    # A register moves once, to a leaf below the leaf limit: without these
    # bounds, registers went back and forth between rounds and one leaf
    # took 44 registers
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
            set names $registers
            # Arrivals of each leaf net's registers and each register's offsets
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
            set subtrees {}
            foreach name $names {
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
        # Move the registers through the timer's own netlist edits, which
        # keep the estimated parasitics in step, then delay the early ones:
        # one buffer for the early registers of each leaf
        foreach {iterm net} $moves {
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            disconnect_pin [get_nets -of_objects $pin] $pin
            set driver [$net getFirstOutput]
            connect_pin [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] $pin
        }
        # insert_buffer stops with EST-0104 after the moves until the
        # parasitics are estimated again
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

# Narrow the spread of a clock's register arrivals at the slow corner. The
# tree builder balances each subtree by itself, but long branches that
# -repair_clock_nets buffers later, and the shared AND gate ahead of three
# groups, leave whole branches up to 150 ps apart, and the port budgets count
# from the mean of all of them. Each round delays, by one buffer in front of
# its input, every tree buffer whose registers all arrive early and stay no
# later than the latest register after one step; a branch whose registers
# straddle that bound is searched below. The rounds end when every register
# arrives within the window below the latest.
proc compress_tree {clock window step} {
    set block [ord::get_db_block]
    set corner slow
    set inserted 0
    for {set round 0} {$round < 16} {incr round} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure $clock] name pins means
        # Earliest and latest register below each net of the tree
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
        # Search from the nets that no tree buffer drives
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
