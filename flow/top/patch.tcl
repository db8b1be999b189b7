# Elbaite-TQ top shift-mode hold patch on the routed database
#
# The shift ECO stage routes every net again, clock nets too, and the setup
# ECO's threshold swaps after it speed up data paths, so shift-mode hold
# that the shift stage left at 8 ps or more can come out negative at the
# end: on the f2 run flat timing of both netlists found 21 endpoints of
# shard 2's release port and notch short by up to 12.5 ps at SS, and 10 scan
# inputs inside shards 3 and 7 short by up to 10.0 ps at FF. This stage
# mends them on the final wires and routes only the nets that it changes.
#
# Four sessions, by TOP_PATCH_STEP, the last two in patch_route.tcl:
#   guard   times functional mode on the setup ECO's extraction and writes
#           the setup slack of every endpoint under the guard;
#   insert  times shift mode with the tiles' shift-mode views, puts a delay
#           cell in front of each endpoint under the hold target whose
#           functional and shift setup slack allow it, places the cells on
#           free sites clear of other nets' wires where it can, and writes
#           that database (the patched database) and the changed nets;
#   route   makes every other routed net of a copy of it special wiring,
#           its shapes as they are, routes the changed nets alone around
#           them, and writes those nets' new wires as records;
#   merge   writes the records into the patched database, whose other wires
#           were never touched, checks the ground of the routed nets with
#           the router's own check, and either keeps each marker's box out
#           of another route (exit code 3) or times both corners of shift
#           mode on the extracted result.

source $::env(TOP_ROOT)/flow/top/patch_common.tcl

if {$step eq "guard"} {
    read_database $build/$source.odb func
    foreach corner {slow fast} { read_spef -corner $corner $source_spef }
    read_sdc $root/constraints/elbaite_tq.func.sdc
    set_propagated_clock [all_clocks]
    patch_report "func mode on $source"
    set stream [open $build/reports/$target.setup_guard.txt w]
    puts $stream "# Functional endpoints under $patch_setup_guard ps of setup slack at SS, with their slack in ps, written by the patch stage's guard session"
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $patch_setup_guard] {
        puts $stream [format "%s %.1f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
        incr count
    }
    close $stream
    puts "top: $count functional endpoints under $patch_setup_guard ps of setup slack written to $target.setup_guard.txt"
    exit
}

if {$step eq "insert"} {
    # The shift-mode views time the tiles' scan pins against the shift clocks
    if {![info exists ::env(TOP_TILE_SHIFT_LIB)] || $::env(TOP_TILE_SHIFT_LIB) eq ""} { error "the patch stage needs the tiles' shift-mode views" }
    set tile_lib $::env(TOP_TILE_SHIFT_LIB)
    read_database $build/$source.odb shift
    set_dont_use $dont_use
    set block [ord::get_db_block]
    # New nets keep a placement estimate, the routed ones take the extraction
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $source_spef }
    read_sdc $root/constraints/elbaite_tq.shift.sdc
    set_propagated_clock [all_clocks]
    source $root/flow/top/boundary.tcl
    tile_view_hold_margins
    patch_report "shift mode on $source"

    set guard {}
    set stream [open $build/reports/$target.setup_guard.txt]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign $line pin slack
        dict set guard $pin $slack
    }
    close $stream

    unset_dont_use [get_lib_cells */$patch_cell]
    # The rows' spans under other nets' M1 and M2 wires, kept off where a
    # site clear of them is within reach (sites.tcl)
    set wired [wired_spans]
    set added {}
    set left {}
    for {set round 1} {$round <= $patch_rounds && [sta::worst_slack_cmd min] < $patch_hold_target * 1e-12} {incr round} {
        set count 0
        # The endpoints' names first: a path end is gone once the netlist changes
        set names {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $patch_hold_target] {
            dict set names [get_full_name [get_property $path_end endpoint]] 1
        }
        foreach name [dict keys $names] {
            set pin [get_pins $name]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [dict exists $left $name]} continue
            if {![$iterm isInputSignal]} {
                dict set left $name "not a cell's input"
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] && [$master getName] ne $tile_master} {
                dict set left $name "an SRAM pin"
                continue
            }
            set func_setup [expr {[dict exists $guard $name] ? [dict get $guard $name] : "over $patch_setup_guard"}]
            if {[dict exists $guard $name] && $func_setup < $patch_setup_guard} {
                dict set left $name "functional setup $func_setup ps"
                continue
            }
            set shift_setup [get_property $pin slack_max]
            if {$shift_setup < $patch_shift_setup_guard} {
                dict set left $name [format "shift setup %.1f ps" $shift_setup]
                continue
            }
            set hold [get_property $pin slack_min]
            lassign [$iterm getAvgXY] found x y
            set cell_name "eco_patch_${round}_[incr count]"
            insert_buffer -buffer_cell $patch_cell -load_pins $pin -buffer_name $cell_name \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            # The new cell drives the pin now; its name may carry a suffix
            set inst ""
            foreach driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
                if {[$driver isOutputSignal]} { set inst [$driver getInst] }
            }
            if {$inst eq "" || ![string match ${cell_name}* [$inst getName]] || [[$inst getMaster] getName] ne $patch_cell} {
                error "no delay cell $cell_name in front of $name"
            }
            set cell_name [$inst getName]
            join_regions
            set moved [place_on_free_sites $inst $patch_reach $wired]
            lappend added $cell_name
            puts [format "top: %s in front of %s (hold %.1f ps, functional setup %s, shift setup %.1f ps), %.2f um from the pin" \
                $cell_name $name $hold $func_setup $shift_setup $moved]
        }
        patch_report "shift hold round $round, $count delay cells"
        if {!$count} break
    }
    dict for {name why} $left {
        puts [format "top: %s left at %.1f ps of hold: %s" $name [get_property [get_pins $name] slack_min] $why]
    }
    # Every corner's hold, for the record
    patch_corner_report

    # The changed nets: each delay cell's input and output. Their wires go,
    # to be routed again; every other net keeps its wire.
    set changed {}
    foreach cell_name $added {
        foreach iterm [[$block findInst $cell_name] getITerms] {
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
    set stream [open $build/reports/$target.nets.txt w]
    puts $stream "# Nets that the patch stage routes again, written by its insert session"
    foreach name [dict keys $changed] { puts $stream $name }
    close $stream
    write_db $build/${target}_placed.odb
    puts "top: [llength $added] delay cells, [dict size $changed] nets to route, written to ${target}_placed.odb"
    exit
}

error "unknown patch step $step"
