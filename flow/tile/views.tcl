# Tile timing view of one corner and one mode. The functional views are the
# hand-off views. The shift-mode views serve only the top's shift-mode hold
# repair: the functional views time the scan pins against no clock, so
# without them the top's repair can't see hold at the tiles' scan inputs.

set tile_corners [list $::env(TILE_VIEW_CORNER)]
set view_mode [expr {[info exists ::env(TILE_VIEW_MODE)] ? $::env(TILE_VIEW_MODE) : "func"}]
if {$view_mode ni {func shift}} { error "unknown view mode $view_mode" }
set view_name [expr {$view_mode eq "func" ? "tq_shard" : "tq_shard_shift"}]
set view_sdc [expr {$view_mode eq "func" ? "constraints/tq_shard.views.sdc" : "constraints/tq_shard.shift_views.sdc"}]
source flow/tile/setup.tcl
tile_open $tile_build/final/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Extract the routed wires. The technology LEF gives the cuts no
# resistance, so they take the platform's own via figures (setRC.tcl, in
# kilohms; V9 as V8, which it leaves out) before extraction.
foreach {layer kilohms} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3 V9 6.3e-3} {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $tile_build/views
set spef $tile_build/views/${view_name}_$tile_corners.spef
write_spef $spef
# extract_parasitics alone leaves the timer on placement estimates: the
# view must be written from the extracted wires, so they are read back
read_spef $spef
if {$tile_corners eq "typical" && $view_mode eq "func"} {
  file copy -force $spef $tile_build/views/tq_shard.spef
}
file delete $spef
report_clock_latency -digits 1

# Write the Liberty view of this corner alone, because with several corners
# loaded every view takes the slow corner's clock-to-output
set corner $tile_corners
write_timing_model -library_name ${view_name}_$corner $tile_build/views/${view_name}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "tile: wrote $tile_build/views/${view_name}_$corner.lib"
