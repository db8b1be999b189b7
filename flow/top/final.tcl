# Elbaite-TQ top fill and final database

source $::env(TOP_ROOT)/flow/top/settings.tcl

read_views SS
read_db $build/9_eco_setup.odb

set block [ord::get_db_block]

# Fill the empty sites, decoupling capacitors first. The filler placer
# wants fill of each threshold flavour that stands in a row (DPL-0050 with
# RVT fill alone, once the ECOs had put LVT cells there).
set flavoured_fill [concat $fill_cells [lmap cell $fill_cells { string map {_ASAP7_75t_R _ASAP7_75t_L} $cell }]]
filler_placement $flavoured_fill

# Join every new cell to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the final database, its DEF for the stream-out, and the netlist
# without the physical cells
file mkdir $build/final $build/views
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/views/elbaite_tq.v
status "final: [llength [$block getInsts]] instances, netlist build/elbaite_tq/views/elbaite_tq.v"
