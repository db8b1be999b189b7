# Tile detailed placement

source flow/tile/setup.tcl
tile_open $tile_build/5_stitch.odb
read_sdc constraints/tq_shard.func.sdc

# Free the scan enable while repairing. Case analysis holds it at 0, and the
# resizer leaves a constant net unbuffered, although it switches on the tester.
unset_case_analysis [get_ports scan_en]

# Buffer every port, then repair slew, capacitance and fan-out
buffer_ports
repair_design -slew_margin $tile_slew_margin -cap_margin $tile_cap_margin
estimate_parasitics -placement
puts "tile: repaired design, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts "tile: legalized, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Repair setup at the slow corner, then legalize what moved
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "tile: repaired timing, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

tile_save 6_place
