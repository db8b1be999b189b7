# Elbaite-TQ top hold patch, route of the changed nets

source $::env(TOP_ROOT)/flow/top/patch_common.tcl

if {$step eq "route"} {
    # The routing copy of the patched database: the changed nets are
    # routed; every other routed net becomes special wiring with its
    # segments, vias and patches as they stand, so that the router takes
    # them as fixed shapes. The keep-outs that earlier rounds' checks found
    # stand as routing obstructions.
    read_views {}
    read_db $build/${target}_placed.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set changed [read_names $build/reports/$target.nets.txt]
    # Held nets that earlier rounds' checks gave back to the router are
    # routed with the changed nets
    set freed [read_names $build/reports/$target.freed.txt]
    foreach name [dict keys $freed] {
        if {[$block findNet $name] eq "NULL"} { error "no freed net $name in ${target}_placed.odb" }
        dict set changed $name 1
    }
    # After the first round, only the nets that the last check named, and
    # newly freed ones, are routed again. The others keep the last round's
    # wires and are held with the rest, so that each round changes only
    # the wires around its markers: on the h1 databases, routing every
    # changed net again each round left 108, 11, 4 and 3 markers.
    set reroute [read_names $build/reports/$target.reroute.txt]
    set kept {}
    if {[dict size $reroute]} {
        set stream [open $build/reports/$target.wires.tcl]
        foreach line [split [read $stream] \n] {
            if {$line eq "" || [string match #* $line]} continue
            lassign $line name records
            if {[dict exists $changed $name] && ![dict exists $reroute $name]} { dict set kept $name $records }
        }
        close $stream
        dict for {name records} $kept { wire_from_records [$block findNet $name] $records }
    }
    set routing {}
    foreach name [dict keys $changed] {
        if {[dict exists $kept $name]} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set routing $name 1
    }
    set stream [open $build/reports/$target.wires.tcl w]
    if {![dict size $changed]} {
        puts $stream "# No net to route: the patch stage added no cell"
        close $stream
        exit
    }
    set held [hold_as_special $routing]
    clear_access_points
    set keepouts 0
    foreach name [dict keys [read_names $build/reports/$target.keepouts.txt]] {
        lassign $name layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        incr keepouts
    }
    puts "top: [dict size $routing] nets to route of [dict size $changed] ([dict size $freed] of them freed held nets), $held held as special wiring, $keepouts keep-outs"
    set_routing_layers -signal $router_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2-M7 0.10
    set_global_routing_layer_adjustment M8 1.0
    global_route -allow_congestion -congestion_report_file $build/reports/${target}_congestion.rpt
    set_routing_layers -signal $signal_layers -clock $clock_layers
    file delete $build/reports/${target}_drc.rpt
    detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1
    # The router's last markers: none may stand
    set markers 0
    if {[file exists $build/reports/${target}_drc.rpt]} {
        set report [open $build/reports/${target}_drc.rpt]
        set markers [regexp -all -line {violation type} [read $report]]
        close $report
    }
    if {$markers} { error "the route of the changed nets left $markers violations, see ${target}_drc.rpt" }
    puts $stream "# The changed nets' wires as routed around the held ones, written by the patch stage's route session"
    foreach name [dict keys $changed] {
        if {[dict exists $kept $name]} {
            puts $stream [list $name [dict get $kept $name]]
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} { error "the router left $name without a wire" }
        puts $stream [list $name [wire_records $net]]
    }
    close $stream
    puts "top: [dict size $routing] nets routed with 0 router violations, [dict size $kept] kept from the last round, their wires in $target.wires.tcl"
    exit
}

if {$step eq "merge"} {
    use_shift_views
    read_database $build/${target}_placed.odb shift
    set block [ord::get_db_block]
    set stream [open $build/reports/$target.wires.tcl]
    set merged 0
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign $line name records
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name in ${target}_placed.odb" }
        wire_from_records $net $records
        incr merged
    }
    close $stream
    # Every changed net must have its wire now
    set stream [open $build/reports/$target.nets.txt]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string match #* $line]} continue
        if {[[$block findNet $line] getWire] eq "NULL"} { error "net $line has no wire after the merge" }
    }
    close $stream
    write_db $build/$target.odb
    puts "top: $merged nets' wires merged, written to $target.odb"

    # The router keeps clear of the held shapes for shorts and spacing, but
    # not always for corner spacing: on the first trial on the f2 databases
    # it reported 0 violations, and sign-off's routing check then found six
    # Corner Spacing markers on M2 and M3, each between a changed net and a
    # held one. The router's own check (drt::check_drc) over the ground of
    # the routed nets finds them on the merged database, but not in the
    # routing copy right after the route. Each such marker becomes a
    # keep-out for the next round's route (exit code 3): its box, 40 nm
    # wider on each side, on its layer. Giving the held net back to the
    # router instead was tried on the g1 databases: three rounds left 6, 3
    # and 3 markers, each new route meeting other held nets.
    # A marker between two routed nets, or on one routed net alone, becomes
    # a keep-out too: the h1 trial's second merge found 14 such markers
    # (spacing and end-of-line on one net's own M2 and M5 segments, and
    # corner spacing between two changed nets), which the route session
    # reported as clean. The next round routes every changed net again, so
    # the keep-out moves each of them. The rounds end when the check is
    # clean.
    # A marker beside a routed net's pin takes no keep-out, which would
    # block the pin's access: on the t8 run a keep-out at the A2 pin of an
    # AOI21, between its net and the held net on the cell's A1 pin, left
    # the next round's route with a short against it. The held net is given
    # back to the router instead (freed), and both are routed again.
    set routed [read_names $build/reports/$target.nets.txt]
    set freed [read_names $build/reports/$target.freed.txt]
    foreach name [dict keys $freed] { dict set routed $name 1 }
    # A marker in two windows' overlap is reported twice, and counts once
    set found [lsort -unique [changed_net_markers $routed $build/reports/${target}_check]]
    set keepouts {}
    set frees {}
    set rerouted {}
    set between 0
    foreach marker $found {
        lassign $marker type layer nets box
        puts "top: check: $type on $layer at [join $box { }] um: [join $nets {, }]"
        set held [lmap name $nets { expr {[dict exists $routed $name] ? [continue] : $name} }]
        set mine [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
        if {![llength $held]} { incr between }
        foreach name $mine { if {$name ni $rerouted} { lappend rerouted $name } }
        if {[llength $held] && [beside_pins $mine $box 0.3]} {
            foreach name $held { if {$name ni $frees} { lappend frees $name } }
            continue
        }
        lassign $box x0 y0 x1 y1
        set keepout [list $layer [expr {[ord::microns_to_dbu $x0] - 40}] [expr {[ord::microns_to_dbu $y0] - 40}] \
            [expr {[ord::microns_to_dbu $x1] + 40}] [expr {[ord::microns_to_dbu $y1] + 40}]]
        if {$keepout ni $keepouts} { lappend keepouts $keepout }
    }
    if {[llength $found]} {
        # The rounds fail when two rounds in a row find no fewer markers than
        # the round before each: on the t9 run a round that routed freed
        # nets found 11 markers after 10 and 6, one net alone giving seven
        set counts $build/reports/$target.marker_counts.txt
        set earlier {}
        if {[file exists $counts]} {
            set stream [open $counts]
            set earlier [split [string trim [read $stream]] \n]
            close $stream
        }
        set stream [open $counts a]
        puts $stream [llength $found]
        close $stream
        set all [concat $earlier [llength $found]]
        if {[llength $all] >= 3 && [lindex $all end] >= [lindex $all end-1] && [lindex $all end-1] >= [lindex $all end-2]} {
            error "the check found [join [lrange $all end-2 end] {, }] markers in the last three rounds, see ${target}_check.*.rpt"
        }
        set stream [open $build/reports/$target.keepouts.txt a]
        foreach keepout $keepouts { puts $stream $keepout }
        close $stream
        set stream [open $build/reports/$target.freed.txt a]
        foreach name $frees { puts $stream $name }
        close $stream
        set stream [open $build/reports/$target.reroute.txt w]
        puts $stream "# Routed nets that the last check named, written by the patch stage's merge session"
        foreach name $rerouted { puts $stream $name }
        close $stream
        puts "top: [llength $found] markers ([expr {[llength $found] - $between}] with held nets, $between between routed nets), [llength $keepouts] boxes kept out of the next round's route, [llength $frees] held nets beside routed pins freed"
        exit 3
    }
    puts "top: check: no marker with a routed net, over [llength [wire_boxes [dict keys $routed] 1000]] boxes"

    # Time shift mode on the extracted result; the database is written
    # before, since extraction drops the router's patches from it
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/reports/$target.spef
    foreach corner {slow fast} { read_spef -corner $corner $build/reports/$target.spef }
    read_sdc $root/constraints/elbaite_tq.shift.sdc
    set_propagated_clock [all_clocks]
    source $root/flow/top/boundary.tcl
    tile_view_hold_margins
    patch_report "shift mode on $target"
    patch_corner_report
    status "patch: [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^eco_(func|shift|slew)_}]] new cells"
    exit
}

error "unknown patch step $step"
