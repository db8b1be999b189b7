# Elbaite-TQ top hold ECO on the routed database, one mode a session

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

set mode $::env(TOP_ECO_MODE)
set source $::env(TOP_ECO_SOURCE)
set target $::env(TOP_ECO_TARGET)
set reroute_stage $::env(TOP_ECO_REROUTE)

# The shift stage times the tiles by their shift-mode views, which hold the
# scan pins' checks against the shift clocks; the functional views time
# them against no clock, and on the e3 top flat timing found 197 endpoints
# at the tiles' scan inputs up to 62.4 ps short of hold in shift mode
if {$mode eq "shift" && [info exists ::env(TOP_TILE_SHIFT_LIB)] && $::env(TOP_TILE_SHIFT_LIB) ne ""} {
    set tile_lib $::env(TOP_TILE_SHIFT_LIB)
    puts "top: tiles timed by their shift-mode views"
}
read_views {SS FF}
read_db $build/$source.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_upper_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# Extract the routed wires and give the result to each corner, since an
# extraction in a session with several corners annotates only one. The SDC
# comes after, so that its port budgets count from the extracted arrivals.
proc top_extract {name} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/reports/$name.spef
    foreach corner {slow fast} { read_spef -corner $corner $build/reports/$name.spef }
}
# Every net gets a placement estimate first, and the extraction then takes
# the place of the estimate on each routed net. A net that this session
# makes, or one left without wires, so keeps an estimate: without one it is
# timed with no wire at all. On the d1 run, repair_design's new nets came
# out that way, the release_ready[1] input paths read 77 ps faster than
# they were, and hold repair put a 105 ps hold buffer on that port, which
# the route then showed as -83.5 ps of setup at SS (runs/top_layout.rst).
# With the estimates, the same database read +70 ps of hold there and hold
# repair left the port alone.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
file mkdir $build/reports
top_extract $source
read_sdc $root/constraints/elbaite_tq.$mode.sdc
set_propagated_clock [all_clocks]
source $root/flow/top/boundary.tcl
tile_view_hold_margins
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "top: $mode mode on $source, worst slack [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"

# Count the nets that an earlier ECO stage left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
# Move the port pins that stand too near a supply strap on their layer. The
# pin stage keeps 0.05 um beside each strap that runs out to the die's edge,
# which left hwdata[13] 0.038 um below a VSS strap on M6: the one marker of
# the first detailed route (wide-metal spacing). A pin moves by whole
# tracks, away from the strap, to the first place that keeps the layer's
# wide-metal spacing (0.072 um on M4 and M6) from every strap and the
# plain spacing from every other pin.
proc clear_pins_of_straps {clearance} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $clearance]
    set straps {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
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
    # Gap along the layer's cross direction from a box to the nearest shape
    # of a list that overlaps it along the layer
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
    set moved 0
    dict for {layer list} $pins {
        if {![dict exists $straps $layer]} continue
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
        set pitch [$tech_layer getPitch]
        foreach pin $list {
            lassign $pin name x0 y0 x1 y1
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
            puts [format "top: pin %s moved %.3f um on %s, %.3f um from a strap" $name [ord::dbu_to_microns $shift] $layer [ord::dbu_to_microns $gap]]
            incr moved
        }
    }
    return $moved
}
# Nets whose drivers the flow can't size (a tile's output pin, an input
# port's buffer) and whose wires are long swing most when the last stage
# routes every net again: on the e1 run, shard 4's rel_entry[6] went from
# 241 ps of slew at SS on the route stage's wires to 338 ps on the final
# ones, with the same resistance and 39% more capacitance, all of it
# coupling. Each such net with a load at this slew or more at SS gets a
# strong buffer at its tile pin, or a strong input buffer, in the
# functional stage.
set eco_weak_slew 180
proc drive_weak_nets {threshold} {
    set block [ord::get_db_block]
    set done {}
    set count 0
    foreach pin [get_pins *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $threshold} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $done [get_full_name $net]]} continue
        dict set done [get_full_name $net] 1
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set iterm [sta::sta_to_db_pin [lindex $drivers 0]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set slew [format %.1f [get_property $pin slew_max]]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            set loads [get_pins -of_objects $net -filter "direction == input"]
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -buffer_name "eco_drive_[incr count]" \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            puts "top: net [get_full_name $net] ($slew ps) buffered at [$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match input* [$inst getName]] && [[$inst getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
            puts "top: input buffer [$inst getName] ($slew ps) [[$inst getMaster] getName] to BUFx6f_ASAP7_75t_L"
            replace_cell [$inst getName] BUFx6f_ASAP7_75t_L
            incr count
        }
    }
    return $count
}

# Functional setup against shift-mode hold. The shift stage's hold repair
# times shift mode alone: on the e1 run it put an HB4xp67 on
# release_ready[1], whose shift-mode hold read 8.2 ps on the functional
# stage's database and 100 ps on the final wires, and which cost the
# functional paths behind it 78 ps of setup at SS (-12.2 ps at the end).
# The functional stage writes every pin of a path with less than this
# setup slack at SS, and the shift stage takes out each of its new hold
# cells that delays one of those pins, and puts no delay cell in front of
# one.
set eco_setup_guard 60
proc write_setup_pins {file guard} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $guard] {
        # The path's pins from its end back to its start, without the
        # launching clock's
        set names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
        set start [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
        if {$start >= 0} { set names [lrange $names 0 $start] }
        foreach name $names { dict set pins $name 1 }
    }
    set stream [open $file w]
    puts $stream "# Pins on functional paths with less than $guard ps of setup slack at SS, written by the functional ECO stage"
    foreach name [dict keys $pins] { puts $stream $name }
    close $stream
    puts "top: [dict size $pins] pins on paths with less than $guard ps of setup slack written to [file tail $file]"
}
proc read_setup_pins {file} {
    if {![file exists $file]} { error "no functional setup pins in $file" }
    set pins {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string match #* $line]} continue
        dict set pins $line 1
    }
    close $stream
    return $pins
}
# A new hold cell's loads, through any new hold cells behind it
proc hold_cell_loads {inst added} {
    set loads {}
    set net NULL
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $added [$load getName]]} {
            lappend loads {*}[hold_cell_loads $load $added]
        } else {
            lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}
proc drop_setup_critical_hold_cells {added setup_pins} {
    set block [ord::get_db_block]
    set new {}
    foreach name $added { dict set new $name 1 }
    set drop {}
    foreach name $added {
        set inst [$block findInst $name]
        foreach load [hold_cell_loads $inst $new] {
            if {[dict exists $setup_pins $load]} {
                lappend drop $name
                puts "top: hold cell $name ([[$inst getMaster] getName]) delays $load, on a functional setup path"
                break
            }
        }
    }
    if {[llength $drop]} {
        remove_buffers {*}$drop
        foreach name $drop {
            if {[$block findInst $name] ne "NULL"} { error "hold cell $name was not taken out" }
        }
    }
    return [llength $drop]
}
set setup_pins [expr {$mode eq "func" ? {} : [read_setup_pins $build/reports/$source.setup_pins.txt]}]

set moved_pins [expr {$reroute_stage ? [clear_pins_of_straps 0.072] : 0}]
set reroute [expr {$reroute_stage && ($hold < 0 || $unrouted > 0 || $moved_pins > 0)}]
# The functional stage repairs slew and capacitance on the extracted wires
# every time: the first routed top had 164 pins over the 320 ps slew limit
# at the slow corner, on port buffers and long nets that repair on the
# global routes had left just under it
set repair_electrical [expr {$mode eq "func"}]
puts "top: $unrouted nets without wires, reroute [expr {$reroute ? "yes" : "no"}]"

# Copy a database that needs nothing. A database written after extraction
# loses the router's patches, which then miss from the DEF and the GDS.
if {$hold >= 0 && !$reroute && !$repair_electrical} {
    file copy -force $build/$source.odb $build/$target.odb
    puts "top: copied $build/$source.odb to $target.odb"
    exit
}

# Hold every placed cell, so that only the new buffers move. Setup repair is
# left out here: on annotated parasitics it crashed the tile's ECO.
# In the functional stage, which resizes, the cells stay free, since the
# last stage routes every net again.
set before {}
foreach inst [expr {$repair_electrical ? {} : [$block getInsts]}] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend before $inst
    }
}
if {$repair_electrical} {
    # Every scan input is freed, since repair_design leaves the nets of a
    # port under case analysis alone: held, the scan_in input buffers kept
    # 424 ps of slew at SS on the c1 top
    unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    puts "top: repaired slew and capacitance on the extracted wires"
    puts "top: [drive_weak_nets $eco_weak_slew] weak drivers of long nets strengthened"
    set_case_analysis 0 [get_ports scan_mode]
}
if {$hold < 0 || $repair_electrical} {
    unset_dont_use [get_lib_cells $hold_cells]
    set names_before [lmap inst [$block getInsts] { $inst getName }]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    if {$mode ne "func"} {
        set new_cells [lmap inst [$block getInsts] { $inst getName }]
        set known {}
        foreach name $names_before { dict set known $name 1 }
        set added [lmap name $new_cells { expr {[dict exists $known $name] ? [continue] : $name} }]
        puts "top: [drop_setup_critical_hold_cells $added $setup_pins] hold cells on functional setup paths taken out"
    }
    # repair_timing stops with RSZ-0064 and leaves some endpoints: on the
    # first routed top it inserted one buffer and left seven endpoints at
    # -1.3 to -11.5 ps, each with at least 45 ps of setup slack. Each one
    # left below 2 ps gets a delay cell in front of its pin, up to three
    # rounds; the cells' own wires come only with the reroute. A pin with
    # less than 40 ps of setup slack gets none: on the second routed top
    # three rounds took the release port registers of shard 7, clocked
    # 58 ps early at SS and late at FF, from -9.1 to -109.1 ps of setup.
    #
    # A tile's input pin takes its delay cell at the pin, and the legalizer
    # moves the cell to the nearest row; an SRAM's pins take none. In shift
    # mode the rounds aim at 15 ps, up to five of them: on the f1 run three
    # rounds left -13.5 ps here, the final wires read -29.0 ps (both with
    # the view derates of boundary.tcl), and flat timing found 31 endpoints
    # short of hold at SS, by up to 16.3 ps, all of them registers of the
    # shard 2 release port and notch fed by the tile.
    set skipped {}
    set round_margin [expr {$mode eq "shift" ? 15 : 2}]
    set rounds [expr {$mode eq "shift" ? 5 : 3}]
    for {set round 1} {$round <= $rounds && [sta::worst_slack_cmd min] < $round_margin * 1e-12} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $round_margin] {
            lappend pins [get_full_name [get_property $path_end endpoint]]
        }
        set index 0
        foreach name $pins {
            set pin [get_pins $name]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] && [$master getName] ne $tile_master} continue
            if {[get_property $pin slack_max] < 40 || [dict exists $setup_pins $name]} {
                dict set skipped $name [get_property $pin slack_max]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name "eco_hold_${mode}_${round}_[incr index]" \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        puts "top: $mode hold round $round, $index delay cells, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
            setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    }
    dict for {name setup} $skipped {
        puts [format "top: %s left with hold %.1f ps, setup %.1f ps too short for a delay cell" $name \
            [get_property [get_pins $name] slack_min] $setup]
    }
    # With the macros out, as at every stage; the wires that end on their
    # pins are routed again by the last stage
    legalize
}
if {$mode eq "func"} { write_setup_pins $build/reports/$target.setup_pins.txt $eco_setup_guard }
foreach inst $before { $inst setPlacementStatus PLACED }

# The last stage routes both modes' buffers in one pass
if {!$reroute} {
    write_db $build/$target.odb
    exit
}

# Tap any row still bare
source $root/flow/top/taps.tcl
puts "top: [tap_bare_rows 20] taps put in the rows that had none"

# Route every signal net again on fresh guides
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal $router_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_iterations 30 -congestion_report_file $build/reports/${target}_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1

# Save the wires before extraction drops the router's patches, then check
write_db $build/$target.odb
top_extract $target
puts "top: $mode mode ECO, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
