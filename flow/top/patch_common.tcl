# Elbaite-TQ top hold patch: settings and procedures that its sessions share

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl
source $::env(TOP_ROOT)/flow/top/slvt.tcl
source $::env(TOP_ROOT)/flow/top/wires.tcl
source $::env(TOP_ROOT)/flow/top/sites.tcl

set step [expr {[info exists ::env(TOP_PATCH_STEP)] ? $::env(TOP_PATCH_STEP) : ""}]
set patch_source 9_eco_setup
set patch_target 9_eco_patch
set source $patch_source
set target $patch_target
# The setup ECO extracted the route's wires, which its swaps left as they
# were, so every hold session reads that extraction
set source_spef $build/reports/$patch_source.spef

# Hold target in both modes on the derated tile views (boundary.tcl), in ps
set patch_hold_target 10
# Functional setup slack at SS, and shift-mode setup slack, that an
# endpoint must have for a delay cell, in ps. An HB1xp67 with its wire
# takes 20 to 30 ps at SS.
set patch_setup_guard 50
set patch_shift_setup_guard 40
set patch_rounds 4
set patch_cell HB1xp67_ASAP7_75t_R
# Setup slack at SS beyond the guard that a gate input behind an endpoint
# must have for a delay cell (eco.tcl, hold_side_pin), in ps: the cell's
# own delay with its wire
set patch_side_cost 30
# Slew at SS from which a functional load's net gets a buffer at its
# driver, in ps, the setup stage's threshold for its driver swaps
set patch_slew_limit 300
set patch_slew_buffer BUFx6f_ASAP7_75t_L
# The buffer that drives an SRAM pin's wire behind its delay cell: the
# delay cell stands at the pin's driver, and an HB1xp67 there drove the 47
# to 80 um wire to the pin at 0.33 to 0.43 ns at SS on the t9 run
set patch_drive_buffer BUFx4f_ASAP7_75t_R
# How far from its pin a delay cell may stand, in um: a tile's scan input
# lies on the tile's edge, and the nearest rows may be in the next notch or
# the spine
set patch_reach 60

proc read_database {file mode} {
    global build source_spef root
    read_views {SS FF}
    read_db $file
    read_slvt {SS FF}
    set ::clock_tree_built 1
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_upper_rc
}

# The worst hold path at each corner, over every clock's path group
proc patch_corner_report {} {
    foreach corner {slow fast} {
        set ends [lsort -real -index 0 [lmap path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]
        }]]
        if {![llength $ends]} { error "no hold path at the $corner corner" }
        lassign [lindex $ends 0] slack name
        puts [format "top: shift hold at the %s corner %.1f ps at %s" $corner $slack $name]
    }
}

proc patch_report {label} {
    puts [format "top: %s, worst slack %s ps, hold %s ps" $label \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}

# A file of net names, one a line, without its comments
proc read_names {file} {
    set names {}
    if {![file exists $file]} { return $names }
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string match #* $line]} continue
        dict set names $line 1
    }
    close $stream
    return $names
}


# Whether a box in um lies within reach um of a pin of one of the nets
proc beside_pins {names box reach} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set x0 [expr {[ord::microns_to_dbu $x0] - [ord::microns_to_dbu $reach]}]
    set y0 [expr {[ord::microns_to_dbu $y0] - [ord::microns_to_dbu $reach]}]
    set x1 [expr {[ord::microns_to_dbu $x1] + [ord::microns_to_dbu $reach]}]
    set y1 [expr {[ord::microns_to_dbu $y1] + [ord::microns_to_dbu $reach]}]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name" }
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set r [$term getBBox]
            if {[$r xMin] <= $x1 && [$r xMax] >= $x0 && [$r yMin] <= $y1 && [$r yMax] >= $y0} { return 1 }
        }
    }
    return 0
}
