# Elbaite-TQ top fill and final database

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views SS
read_db $build/9_eco_patch.odb

set block [ord::get_db_block]

# Fill the empty sites, decoupling capacitors first. The filler placer
# wants fill of each threshold flavour that stands in a row (DPL-0050 with
# RVT fill alone, once the ECOs had put LVT cells there).
# The tiles and SRAMs stand out of the database meanwhile, as when the flow
# legalizes: the filler placer takes a tile's whole bounding box as taken,
# so with the tiles in it left the notch rows empty (about 20% of their
# sites filled on the c1 top), and a notch cell whose well touched no tap or
# neighbour was an untied well.
set flavoured_fill [concat $fill_cells [lmap cell $fill_cells { string map {_ASAP7_75t_R _ASAP7_75t_L} $cell }]]
# and SLVT fill where the setup ECO put SLVT cells
if {[[ord::get_db] findMaster FILLERxp5_ASAP7_75t_SL] ne "NULL"} {
    lappend flavoured_fill {*}[lmap cell $fill_cells { string map {_ASAP7_75t_R _ASAP7_75t_SL} $cell }]
}
set saved [lmap inst [concat [macros_of $tile_master] [macros_of $sram_master]] { take_out $inst }]
filler_placement $flavoured_fill
foreach record $saved { put_back $record }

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
