# Elbaite-TQ top setup ECO by threshold swaps on the routed database

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

set source $::env(TOP_ECO_SOURCE)
set target $::env(TOP_ECO_TARGET)

source $::env(TOP_ROOT)/flow/top/slvt.tcl

# The slow corner, where setup is judged, and the fast one, where hold is,
# with the SLVT flavour as well: the last setup misses can sit on paths
# whose cells are all LVT already (two counter paths of shard 0 on the e2
# run, -14.0 ps)
read_views {SS FF}
read_db $build/$source.odb
read_slvt {SS FF}
set ::clock_tree_built 1
source $platform/setRC.tcl
set_upper_rc
set block [ord::get_db_block]

# Extract the routed wires, then read the SDC, so that its port budgets
# count from the extracted arrivals
file mkdir $build/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/$target.spef
foreach corner {slow fast} { read_spef -corner $corner $build/reports/$target.spef }
read_sdc $root/constraints/elbaite_tq.func.sdc
set_propagated_clock [all_clocks]
# Hold at the tile boundary as flat timing sees it; setup is not touched
source $root/flow/top/boundary.tcl
tile_view_hold_margins
puts "top: setup ECO on $source, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Swap the data cells of each failing path one threshold flavour faster.
# The flavours share one footprint and pin layout, so the wires stay as
# they are. The swaps go to a script that a session without extraction
# applies, because a database written after extraction loses the router's
# patches. repair_timing -setup crashed on annotated wires in the tile's ECO.
# The margin covers the difference between sign-off's port budgets, counted
# from the mean arrival at the top's own registers, and flat timing's,
# counted over the tiles' registers too: on the f1 run time_tick into the
# time base kept +6.2 ps at sign-off and -5.4 ps flat.
set margin 15
# Paths from the input ports take more: flat timing's budgets count from a
# register nearest the mean over the tiles' registers too, and on the t11
# top that register's arrival stood 18.7 ps after sign-off's at SS, so
# release_ready[7] into shard 7's release port kept +10.9 ps at sign-off
# and -7.8 ps flat. Output budgets move the other way and need nothing more.
set port_margin 35
# The worst setup slack over every path group, from the paths themselves:
# after the first search for hold paths, sta::worst_slack_cmd max read
# -1043.1 ps on t11, where the worst core_clk path kept +10.7 ps, and the
# hold swaps below were then judged against that figure
proc worst_setup {{from {}}} {
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} { lappend options -from $from }
    set worst 1e9
    foreach path_end [find_timing_paths {*}$options] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return [expr {$worst * 1e-12}]
}
proc port_setup {} { worst_setup [all_inputs -no_clocks] }
proc setup_met {} {
    global margin port_margin
    expr {[worst_setup] >= $margin * 1e-12 && [port_setup] >= $port_margin * 1e-12}
}
set swaps [open $build/reports/$target.swaps.tcl w]
set swapped 0
# The next faster and the next slower flavour of a master, or "" where the
# library has none
proc faster {master} {
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} { set next ${stem}L
    } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { set next ${stem}SL
    } else { return "" }
    return [expr {[[ord::get_db] findMaster $next] eq "NULL" ? "" : $next}]
}
proc slower {master} {
    if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { set next ${stem}L
    } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { set next ${stem}R
    } else { return "" }
    return [expr {[[ord::get_db] findMaster $next] eq "NULL" ? "" : $next}]
}
proc swap {inst_name cell why} {
    global block swaps
    puts "top: $why swap $inst_name [[[$block findInst $inst_name] getMaster] getName] to $cell"
    replace_cell $inst_name $cell
    puts $swaps [list replace_cell $inst_name $cell]
}
# The data path's instances of a path end, from its end to its start,
# without the clock path: database instances, whose names keep the escapes
# that replace_cell needs
proc path_cells {path_end} {
    set pins [[$path_end path] pins]
    set names [lmap pin $pins { get_full_name $pin }]
    set start [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
    if {$start > 0} {
        set pins [lrange $pins 0 [expr {$start - 1}]]
    } elseif {$start == 0} {
        set pins [lrange $pins 1 end]
    }
    set cells {}
    foreach pin $pins {
        set cell [$pin instance]
        if {$cell eq "NULL" || $cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    return $cells
}
for {set pass 1} {$pass <= 8} {incr pass} {
    if {[setup_met]} break
    # Each failing path's RVT cells go to LVT; a path with none left takes
    # its LVT cells to SLVT
    set candidates {}
    # Each search frees the path ends of the one before, so each path's
    # cells are taken before the next search
    set path_cell_lists {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        lappend path_cell_lists [path_cells $path_end]
    }
    foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_margin] {
        lappend path_cell_lists [path_cells $path_end]
    }
    foreach cells $path_cell_lists {
        set rvt [lmap inst $cells { expr {[string match *_ASAP7_75t_R [[$inst getMaster] getName]] && [faster [[$inst getMaster] getName]] ne "" ? $inst : [continue]} }]
        foreach inst [expr {[llength $rvt] ? $rvt : $cells}] {
            set next [faster [[$inst getMaster] getName]]
            if {$next ne ""} { dict set candidates [$inst getName] $next }
        }
    }
    # With no data cell left to swap, the capturing flops go one flavour
    # faster, for the smaller setup time
    if {[dict size $candidates] == 0} {
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
            set cell [[get_property $path_end endpoint] instance]
            if {$cell eq "NULL" || $cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
            set next [faster [[$inst getMaster] getName]]
            if {$next ne ""} { dict set candidates [$inst getName] $next }
        }
    }
    if {[dict size $candidates] == 0} break
    dict for {inst_name cell} $candidates {
        swap $inst_name $cell setup
        incr swapped
    }
    puts "top: setup ECO pass $pass swapped [dict size $candidates] cells, worst slack [sta::format_time [worst_setup] 1] ps,\
      from the inputs [sta::format_time [port_setup] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
puts "top: setup ECO swapped $swapped cells, worst slack [sta::format_time [worst_setup] 1] ps,\
  from the inputs [sta::format_time [port_setup] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

# A few long nets come out of the route over the libraries' 320 ps slew
# limit at SS, since repair on the global routes sees no coupling (164 pins
# on the first routed top, 35 on the c1 top after the extracted repair).
# Each such net's driver goes one flavour faster (RVT to LVT, LVT to
# SLVT), whose stronger output keeps the same footprint and wires. Pins are
# taken from 300 ps up, a driver goes on while its pin stays there, and the
# hold patch buffers any that stay there after SLVT. On
# the release 1.1 top the scan enable net of shard 2's queue, 66 loads
# behind a BUFx24 already in LVT, stayed at 307.5 ps; the patch's BUFx6f at
# that driver then drove it at 327.6 ps at sign-off, over the 320 ps limit.
set slew_swaps 0
set slow_pins 0
set slew_done {}
foreach pin [get_pins *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] < 300} continue
    incr slow_pins
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $slew_done [$inst getName]]} continue
        dict set slew_done [$inst getName] 1
        # One flavour at a time while the pin stays at 300 ps or more
        while {[get_property $pin slew_max] >= 300} {
            set next [faster [[$inst getMaster] getName]]
            if {$next eq ""} break
            swap [$inst getName] $next "slew ([get_full_name $pin])"
            incr slew_swaps
        }
    }
}
puts "top: $slow_pins input pins at 300 ps of slew or more, $slew_swaps drivers swapped one flavour faster,\
  worst slack [sta::format_time [worst_setup] 1] ps"

# Hold after the swaps: they speed up data paths, which moved one
# release-port endpoint of the e2 run to -2.1 ps. Each path under the hold
# patch's target takes one of its data cells one flavour slower, the cell
# whose paths keep the most setup slack first, and a swap that takes the
# worst setup slack below the smaller of its value before and the margin is
# undone. The target is the patch's, because a swap costs less setup than a
# delay cell: on the g1 top the release ports' registers, clocked 85 ps
# after the mean arrival that the release_ready budget counts from, kept
# +2.5 ps at FF when this loop aimed at 1 ps.
set hold_margin_ps 10
set hold_swaps 0
for {set round 1} {$round <= 20 && [sta::worst_slack_cmd min] < $hold_margin_ps * 1e-12} {incr round} {
    set fixed 0
    # Take each path's end and cells first: a path end is stale once a cell is swapped
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin_ps] {
        lappend paths [list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]]
    }
    foreach path $paths {
        lassign $path end cells
        set ranked {}
        foreach inst $cells {
            if {[slower [[$inst getMaster] getName]] eq ""} continue
            set room 1e9
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                set value [get_property $pin slack_max]
                if {[string is double -strict $value]} { set room [expr {min($room, $value)}] }
            }
            lappend ranked [list $room $inst]
        }
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            lassign $entry room inst
            set setup_before [worst_setup]
            set port_before [port_setup]
            set master [[$inst getMaster] getName]
            swap [$inst getName] [slower $master] "hold ($end)"
            if {[worst_setup] < min($setup_before, $margin * 1e-12) || [port_setup] < min($port_before, $port_margin * 1e-12)} {
                swap [$inst getName] $master "undo, setup"
                continue
            }
            incr hold_swaps
            incr fixed
            break
        }
    }
    puts "top: hold round $round, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
      setup [sta::format_time [worst_setup] 1] ps"
    if {!$fixed} break
}
puts "top: $hold_swaps cells swapped one flavour slower for hold, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
  setup [sta::format_time [worst_setup] 1] ps, from the inputs [sta::format_time [port_setup] 1] ps"
set slvt 0
foreach inst [$block getInsts] { if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt } }
puts "top: $slvt SLVT cells in the top's own logic"
close $swaps
