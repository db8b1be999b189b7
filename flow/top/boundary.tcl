# Hold repair aids for the top's sessions
#
# A tile's Liberty view holds one table for each arc, and write_timing_model
# fills it with the tile's latest arrivals without derates. The top then
# takes 5% off for its early derate. On the e3 top, the path from shard 6's
# mem_wdata[35] into its notch write-data register held 26.8 ps of hold at
# SS at the top and -9.0 ps in flat timing of both netlists: the view gives
# 418.4 ps from clk to that pin at its smallest load, the tile alone gives
# 420.3 ps at the latest without derates and 368.0 ps at the earliest with
# them, and the top read 396.3 ps. Over the tile's 314 data outputs the
# earliest arrival is 0.860 to 0.887 of the latest without derates at SS,
# and 0.872 to 0.906 at FF.
#
# The same holds for the view's hold checks at the tile's inputs, which
# count the tile's clock and data paths without derates, while flat timing
# takes the late clock and the early data: on mem_rdata[27] of shard 0 the
# top read 7.3 ps more hold slack at FF than flat timing did, against a
# view hold time of 102.6 ps.
#
# These settings are for the flow's own repair sessions only. The committed
# SDC, which sign-off reads, keeps the specification's derates. In the
# sessions that repair hold, the tile's delay arcs get the lowest ratio
# seen, rounded down, as their early derate, and its hold checks 10% more
# hold time, so that the top repairs what flat timing sees.
set tile_view_early_delay 0.86
set tile_view_hold_check 1.10

proc tile_view_hold_margins {} {
    global tile_view_early_delay tile_view_hold_check
    set cells [get_lib_cells -quiet */tq_shard]
    if {![llength $cells]} { error "no tile view is loaded, so the boundary can't be derated" }
    set_timing_derate -cell_delay -early $tile_view_early_delay $cells
    set_timing_derate -cell_check -early $tile_view_hold_check $cells
    puts "top: tile views derated for hold: delay arcs early $tile_view_early_delay, hold checks $tile_view_hold_check"
}

# The tiles' clock pins arrive later on the extracted wires than on the
# global-route estimates, and the top's registers earlier. On the g1 route
# the gap grew by 2 to 71 ps at FF in shift mode (scan_clk0 of shard 7 went
# from 311.4 to 356.4 ps while the top's mean fell from 379.1 to 352.0 ps),
# so every tile input lost up to 72.8 ps of shift-mode hold, against 23 ps
# at most on the top's own registers and SRAM pins. In functional mode the
# tile inputs lost up to 22.8 ps. The repair sessions on global routes add
# that loss to the hold uncertainty at the tiles' clock pins alone. A pin's
# uncertainty replaces the clock's, so the setup figure is set again and the
# setup slack at every tile input must stay as it was.
set tile_route_hold {func 20 shift 70}
set clock_setup_uncertainty {func 35 shift 200}

proc tile_input_setup {inputs} {
    lmap pin $inputs { get_property $pin slack_max }
}

proc tile_route_margins {mode} {
    global tile_route_hold clock_setup_uncertainty
    set pins [get_pins [expr {$mode eq "func" ? {g_shard[*].u_shard/clk} : {g_shard[*].u_shard/scan_clk*}}]]
    set inputs [get_pins -filter "direction == input" {g_shard[*].u_shard/*}]
    set setup [tile_input_setup $inputs]
    set_clock_uncertainty -hold [expr {8 + [dict get $tile_route_hold $mode]}] $pins
    set_clock_uncertainty -setup [dict get $clock_setup_uncertainty $mode] $pins
    foreach before $setup after [tile_input_setup $inputs] {
        if {$before ne $after} { error "the tiles' clock pin uncertainty moved the setup slack at their inputs ($before to $after ps)" }
    }
    puts "top: tile clock pins ([llength $pins]) take [dict get $tile_route_hold $mode] ps more hold uncertainty for the route"
}

# Worst hold at each corner
proc report_hold {label} {
    foreach corner {slow fast} {
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
        set worst [lindex [lsort -real -index 0 [lmap path_end $ends { list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] }]] 0]
        if {![llength $worst]} { error "no hold path at the $corner corner" }
        puts [format "top: %s, hold at the %s corner %.1f ps at %s" $label $corner {*}$worst]
    }
}

# Put delay cells in front of the endpoints under the margin, in rounds
# On the global routes repair_timing -hold legalizes its own changes, and
# the legalizer takes each tile's whole outline as taken, so it stopped
# with DPL-0017 on a notch register and put in nothing on the g1 routes
# (RSZ-0064 with 0 buffers in both modes). The cells go in here instead,
# each one in front of its own endpoint: a tile's input takes its cell at
# the pin, and an SRAM pin at the pin's driver, since the SRAM's edge has
# no rows. Each cell is the largest that the hold shortfall at FF asks for
# and the functional setup room at SS allows, given by room, a command
# prefix that gives a pin's functional setup slack in ps. A cell that
# leaves less than the guard is taken one size down, then out. The caller
# starts an incremental global route first and ends it after legalizing.
# The cells go in on placement estimates, because insert_buffer on global
# routes routes the dirty nets again after every cell (seconds each), and
# each round is timed on the routes again.
set hold_cell_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc cell_delay {name} {
    set worst 0
    foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
        set worst [expr {max($worst, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
    return $worst
}

proc hold_cells_at_endpoints {label margin rounds room guard static} {
    global tile_master hold_cell_sizes
    set block [ord::get_db_block]
    set added {}
    set spent {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -global_routing
        if {[sta::worst_slack_cmd min] >= $margin * 1e-12} break
        set names {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            dict set names [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
        }
        set count 0
        set serial 0
        set refused 0
        # Read every endpoint's setup room before the round changes the
        # netlist, since each slack read after a change times the design again
        set rooms {}
        dict for {name slack} $names {
            set before [{*}$room $name]
            if {$static && [dict exists $spent $name]} { set before [expr {$before - [dict get $spent $name]}] }
            dict set rooms $name $before
        }
        estimate_parasitics -placement
        dict for {name slack} $names {
            set pin [get_pins $name]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
            set before [dict get $rooms $name]
            if {$before < $guard + 20} { incr refused; continue }
            set spot $iterm
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] && [$master getName] ne $tile_master} {
                foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set spot $other } }
            }
            # About 10 ps of hold at FF for each size step
            set size [expr {min(3, max(0, int(($margin - $slack) / 10.0) - 1))}]
            lassign [$spot getAvgXY] found x y
            set cell_name "${label}_${round}_[incr serial]"
            insert_buffer -buffer_cell [lindex $hold_cell_sizes $size] -load_pins $pin -buffer_name $cell_name \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            foreach driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
                if {[$driver isOutputSignal]} { set cell_name [[$driver getInst] getName] }
            }
            while {$before - [cell_delay $cell_name] < $guard && $size > 0} {
                incr size -1
                replace_cell $cell_name [lindex $hold_cell_sizes $size]
            }
            set cost [cell_delay $cell_name]
            if {$before - $cost < $guard} {
                # remove_buffers strips every buffer when its argument matches nothing
                if {[llength [get_cells -quiet $cell_name]] != 1} { error "no delay cell $cell_name to take out" }
                remove_buffers [get_cells $cell_name]
                if {[$block findInst $cell_name] ne "NULL"} { error "delay cell $cell_name was not taken out" }
                incr refused
                continue
            }
            dict set spent $name [expr {([dict exists $spent $name] ? [dict get $spent $name] : 0) + $cost}]
            dict set added $cell_name 1
            incr count
        }
        puts [format "top: %s round %d, %d delay cells, %d endpoints without setup room" $label $round $count $refused]
        if {!$count} break
    }
    estimate_parasitics -global_routing
    return [dict keys $added]
}
