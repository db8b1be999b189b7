# Tile placed timing

source flow/tile/setup.tcl
tile_open $tile_build/6_place.odb
read_sdc constraints/tq_shard.func.sdc
estimate_parasitics -placement
set report $tile_build/reports/6_place_timing.rpt

# Slack summary and the five worst paths at the slow corner
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 1 >> $report

# The five worst paths between registers, where the release decision lies
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report

# Electrical limits and cell area
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set stream [open $report a]
puts $stream [format "cell area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
close $stream

puts "tile: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "tile: wrote $report"
