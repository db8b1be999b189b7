# Elbaite-TQ top legal placement

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views SS
read_db $build/5_2_stitch.odb
read_sdc $root/constraints/elbaite_tq.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# Port buffers and repair
# Case analysis holds the scan enable, the scan inputs and the shift clocks
# in functional mode, and the resizer leaves constant nets unbuffered,
# although they switch on the tester.
unset_case_analysis [get_ports {scan_en scan_in[*] scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
buffer_ports
estimate_parasitics -placement
repair_design
puts "top: repaired design, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Regions
# Every row lies in a region, so the repair buffers join the region under
# them. Those over a tile, on the long nets to the die edges, move straight
# into the spine first.
puts "[join_regions] new cells joined a region"

# Legal placement
# The legalizer takes a tile's whole outline as taken, notch and all. The
# tiles and SRAMs leave while it runs, and no row stands under either, so no
# cell can land on them.
set saved [lmap inst [concat [macros_of $tile_master] [macros_of $sram_master]] { take_out $inst }]
detailed_placement
foreach record $saved { put_back $record }

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Repair again where the move into the spine left a long wire, such as the
# nets to the die-edge pins, which cross a tile unbuffered
estimate_parasitics -placement
repair_design
legalize

# Check
# The checker fails with region groups in place, so the groups leave this
# session after the database is written. Cells in a notch overlap their
# tile's outline by design, and the check script fails on any other finding.
# The database takes its stage's name only once the check passes.
file delete $build/5_place.odb
write_db $build/5_place.unchecked.odb
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
    }
}
file delete $build/5_place_check.json
if {[catch {check_placement -verbose -report_file_name $build/5_place_check.json}]} {
    if {![file exists $build/5_place_check.json]} { error "check_placement failed and wrote no report" }
    exec $::env(PYTHON_EXE) $root/flow/top/place_check.py $build/5_place_check.json $build/notches.tsv >@ stdout
}

file rename -force $build/5_place.unchecked.odb $build/5_place.odb

# Timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/5_place_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $build/reports/5_place_timing.rpt

status [format "placement: %d instances, legal but for the notch cells inside their tiles' outlines, WNS %.0f ps" \
    [llength [$block getInsts]] [expr {1e12 * [sta::worst_slack_cmd max]}]]
