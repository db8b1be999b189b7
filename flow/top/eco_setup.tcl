# Elbaite-TQ top setup ECO by threshold swaps on the routed database

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

set source $::env(TOP_ECO_SOURCE)
set target $::env(TOP_ECO_TARGET)

# The slow corner alone, where setup is judged
read_views {SS}
read_db $build/$source.odb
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
read_spef $build/reports/$target.spef
read_sdc $root/constraints/elbaite_tq.func.sdc
set_propagated_clock [all_clocks]
puts "top: setup ECO on $source, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

# Swap the RVT data cells of each failing path to LVT. The flavours share
# one footprint and pin layout, so the wires stay as they are; the top reads
# no SLVT views. The swaps go to a script that a session without extraction
# applies, because a database written after extraction loses the router's
# patches. repair_timing -setup crashed on annotated wires in the tile's ECO.
set margin 3
set swaps [open $build/reports/$target.swaps.tcl w]
set swapped 0
for {set pass 1} {$pass <= 8} {incr pass} {
    if {[sta::worst_slack_cmd max] >= $margin * 1e-12} break
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        # The pins between the start and the end, without the clock path
        # The database's instances, whose names keep the escapes that
        # replace_cell needs
        set pins [[$path_end path] pins]
        set names [lmap pin $pins { get_full_name $pin }]
        set start [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
        if {$start > 0} {
            set pins [lrange $pins 0 [expr {$start - 1}]]
        } elseif {$start == 0} {
            set pins [lrange $pins 1 end]
        }
        foreach pin $pins {
            set cell [$pin instance]
            if {$cell eq "NULL" || $cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            if {![regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} continue
            if {[[ord::get_db] findMaster ${stem}L] eq "NULL"} continue
            dict set candidates [$inst getName] ${stem}L
        }
    }
    # With no RVT logic left on the failing paths, their capturing flops go
    # to LVT, for the smaller setup time
    if {[dict size $candidates] == 0} {
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
            set cell [[get_property $path_end endpoint] instance]
            if {$cell eq "NULL" || $cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
            if {![regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} continue
            if {[[ord::get_db] findMaster ${stem}L] eq "NULL"} continue
            dict set candidates [$inst getName] ${stem}L
        }
    }
    if {[dict size $candidates] == 0} break
    dict for {inst_name cell} $candidates {
        puts "top: swap $inst_name [[[$block findInst $inst_name] getMaster] getName] to $cell"
        replace_cell $inst_name $cell
        puts $swaps [list replace_cell $inst_name $cell]
        incr swapped
    }
    puts "top: setup ECO pass $pass swapped [dict size $candidates] cells, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
}
puts "top: setup ECO swapped $swapped cells, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

# The last reroute comes after the functional ECO's repair_design, so a few
# long nets come out over the libraries' 320 ps slew limit at SS (35 pins on
# the c1 top). Each such net's RVT driver goes to LVT, whose stronger output
# keeps the same footprint and wires. Pins are taken from 300 ps up.
set slew_swaps 0
set slow_pins 0
foreach pin [get_pins *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] < 300} continue
    incr slow_pins
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {![regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} continue
        if {[[ord::get_db] findMaster ${stem}L] eq "NULL"} continue
        puts "top: slew swap [$inst getName] [[$inst getMaster] getName] to ${stem}L for [get_full_name $pin]"
        replace_cell [$inst getName] ${stem}L
        puts $swaps [list replace_cell [$inst getName] ${stem}L]
        incr slew_swaps
    }
}
puts "top: $slow_pins input pins at 300 ps of slew or more, $slew_swaps drivers swapped to LVT,\
  worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
close $swaps
