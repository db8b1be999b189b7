# Tile hold ECO on the routed database

set tile_corners {slow fast}
source flow/tile/setup.tcl
set mode $::env(TILE_ECO_MODE)
set source $::env(TILE_ECO_SOURCE)
set target $::env(TILE_ECO_TARGET)
tile_open $tile_build/$source.odb
set ::clock_tree_built 1
read_sdc constraints/tq_shard.$mode.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires, and give the result to each corner, because an
# extraction in a session with several corners annotates only one
proc tile_extract {name} {
  file mkdir $::tile_build/reports
  global platform tile_build tile_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $tile_build/reports/$name.spef
  foreach corner $tile_corners { read_spef -corner $corner $tile_build/reports/$name.spef }
}
define_process_corner -ext_model_index 0 X
tile_extract $source
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "tile: $mode mode on $source, worst slack [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"

# Count the nets that an earlier ECO stage left without wires
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set reroute [expr {$::env(TILE_ECO_REROUTE) && ($hold < 0 || $unrouted > 0)}]
puts "tile: $unrouted nets without wires, reroute [expr {$reroute ? "yes" : "no"}]"

# Copy a database that needs nothing. A database written after extraction
# loses the router's patches, which then miss from the DEF and the GDS.
if {$hold >= 0 && !$reroute} {
  file copy -force $tile_build/$source.odb $tile_build/$target.odb
  # Date the copy now, since make compares it with the stage's stamp
  file mtime $tile_build/$target.odb [clock seconds]
  puts "tile: copied $tile_build/$source.odb to $target.odb"
  exit
}

# Hold every placed cell, so that only the new buffers move
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend before $inst
  }
}

# Insert hold buffers against the extracted wires, and place them. Setup
# repair crashed here (signal 11 in a cell swap) on annotated parasitics, so
# setup is left to global routing and the swap stage. repair_timing takes
# its margins in the libraries' time unit, the picosecond. The fifth layout
# gave it 0.005 (meant as nanoseconds) and missed hold by 4.5 ps at FF after
# the shift stage routed every net again, on the SRAM read data into the
# refill lanes, so the margin covers that change.
set tile_eco_hold_margin 15
if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
if {$hold < 0} {
  tile_margin_line "$mode mode ECO" $tile_setup_margin $tile_eco_hold_margin
  repair_timing -hold -hold_margin $tile_eco_hold_margin -setup_margin $tile_setup_margin
  detailed_placement
}
foreach inst $before { $inst setPlacementStatus PLACED }

# Leave the routing to the last hold stage, so that both modes' buffers are
# routed in one pass. Every wire is routed again there, so the patches lost
# to this stage's extraction come back.
if {!$reroute} {
  tile_save $target
  exit
}

# Route every signal net again. Routing only the split nets beside the old
# wires left the detailed router with hundreds of thousands of markers.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.20
global_route -congestion_iterations 100 -congestion_report_file $tile_build/reports/${target}_congestion.rpt
detailed_route -output_drc $tile_build/reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1

# Save the new wires before extraction drops the router's patches, then
# check the result against them
tile_save $target
tile_extract $target
puts "tile: $mode mode ECO, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
