# Elbaite-TQ top hold ECO on the routed database, one mode a session

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

set mode $::env(TOP_ECO_MODE)
set source $::env(TOP_ECO_SOURCE)
set target $::env(TOP_ECO_TARGET)
set reroute_stage $::env(TOP_ECO_REROUTE)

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
define_process_corner -ext_model_index 0 X
file mkdir $build/reports
top_extract $source
read_sdc $root/constraints/elbaite_tq.$mode.sdc
set_propagated_clock [all_clocks]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "top: $mode mode on $source, worst slack [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"

# Count the nets that an earlier ECO stage left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set reroute [expr {$reroute_stage && ($hold < 0 || $unrouted > 0)}]
puts "top: $unrouted nets without wires, reroute [expr {$reroute ? "yes" : "no"}]"

# Copy a database that needs nothing. A database written after extraction
# loses the router's patches, which then miss from the DEF and the GDS.
if {$hold >= 0 && !$reroute} {
    file copy -force $build/$source.odb $build/$target.odb
    puts "top: copied $build/$source.odb to $target.odb"
    exit
}

# Hold every placed cell, so that only the new buffers move. Setup repair is
# left out here: on annotated parasitics it crashed the tile's ECO.
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend before $inst
    }
}
if {$hold < 0} {
    if {$mode eq "func"} { unset_case_analysis [get_ports {scan_en scan_in[*]}] }
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    # With the macros out, as at every stage; the wires that end on their
    # pins are routed again by the last stage
    legalize
}
foreach inst $before { $inst setPlacementStatus PLACED }

# The last stage routes both modes' buffers in one pass
if {!$reroute} {
    write_db $build/$target.odb
    exit
}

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
