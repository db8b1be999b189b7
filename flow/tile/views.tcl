# Tile timing view of one corner

set tile_corners [list $::env(TILE_VIEW_CORNER)]
source flow/tile/setup.tcl
tile_open $tile_build/final/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/tq_shard.views.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $tile_build/views
if {$tile_corners eq "typical"} {
  write_spef $tile_build/views/tq_shard.spef
}

# Write the Liberty view of this corner alone, because with several corners
# loaded every view takes the slow corner's clock-to-output
set corner $tile_corners
write_timing_model -library_name tq_shard_$corner $tile_build/views/tq_shard_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "tile: wrote $tile_build/views/tq_shard_$corner.lib"
