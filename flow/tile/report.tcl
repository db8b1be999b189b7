# Tile timing report of one stage

set tile_corners {slow fast}
source flow/tile/setup.tcl
set stage $::env(TILE_REPORT_STAGE)
tile_open $tile_build/$stage.odb
set clocked [expr {![string match {[4-6]_*} $stage]}]
if {$clocked} { set ::clock_tree_built 1 }
read_sdc constraints/tq_shard.func.sdc
if {$clocked} {
  set_wire_rc -clock -layer $tile_clock_layer
  set_propagated_clock [all_clocks]
}

# Estimate parasitics from the stage's wires
if {[string match {9_*} $stage] || [string match final* $stage]} {
  # Give the extraction to each corner, because one in a session with
  # several corners annotates only one
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $tile_build/reports/[file tail $stage].spef
  write_spef $spef
  foreach corner $tile_corners { read_spef -corner $corner $spef }
} elseif {[string match {8_*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report $tile_build/reports/${stage}_timing.rpt
file mkdir [file dirname $report]

# Slack summary and the worst paths at each corner
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 1 >> $report

# The worst paths between registers, where the release decision lies
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report

# Electrical limits and cell area
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set stream [open $report a]
puts $stream [format "cell area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
close $stream

puts "tile: $stage worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "tile: wrote $report"
