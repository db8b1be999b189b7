# Elbaite-TQ top detailed routing

source $::env(TOP_ROOT)/flow/top/settings.tcl

# Refuse a global route that left overflow
set stream [open $build/reports/8_groute_shift_overflow.txt]
set overflow [string trim [read $stream]]
close $stream
if {![string is integer -strict $overflow] || $overflow > 0} { error "global routing left overflow $overflow" }

read_views ""
read_db $build/8_groute_shift.odb

# Route on the global guides, M1 pins and M2 to M7 wires
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $build/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/9_route_antennas.rpt

set markers 0
if {[file exists $build/reports/9_route_drc.rpt]} {
    set stream [open $build/reports/9_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
write_db $build/9_route.odb
status "detailed route: $markers router markers"
