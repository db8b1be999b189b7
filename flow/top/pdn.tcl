# Elbaite-TQ top power grid

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views ""
read_db $build/2_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tiles out
# The grid builder keeps out of a tile's whole outline, notch and all, so the
# notch would get no rails. The tiles leave for the first pass, and
# obstructions over their bodies keep the M1 to M6 grid off the tiles.
set saved [lmap inst [macros_of $tile_master] { take_out $inst }]
set obstructions {}
set table [open $build/tile_bodies.tsv]
while {[gets $table line] >= 0} {
    lassign [lmap value [split $line \t] { ord::microns_to_dbu $value }] x0 y0 x1 y1
    foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
}
close $table
if {[llength $obstructions] != 16 * 6} { error "tile_bodies.tsv holds [expr {[llength $obstructions] / 6}] bodies, not 16" }

# Rails and spine straps
# The rails follow the rows of the spine and the notches, and the M5 and M6
# straps stop at the tiles, which hold those layers themselves.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
lassign $spine_straps low_layer low_width low_pitch high_layer high_width high_pitch
add_pdn_stripe -grid top -layer $low_layer -width $low_width -spacing 0.072 -pitch $low_pitch -offset 1.0
add_pdn_stripe -grid top -layer $high_layer -width $high_width -spacing 0.096 -pitch $high_pitch -offset 1.0

# Upper mesh
# M7 crosses every tile to reach its M6 pins. M8 and M9 are the mesh under
# the bumps, at the widest strap that the rules allow.
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0

# Vias
# The cut pitches keep V6, V7 and V8 arrays to the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Each SRAM draws its current through its M4 pins, so its own M5 and M6 straps
# stand far denser than the spine's.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# Tiles back
# A second pass keeps the first pass's shapes and joins the tiles' M6 pins
# to the M7 straps over them.
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach record $saved { put_back $record }
global_connect
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

# Checks
set die [$block getDieArea]
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
    set outside 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { incr outside }
        }
    }
    if {$outside} { error "$outside shapes of $net reach outside the die" }
}

write_db $build/3_pdn.odb
status "power grid: rails, M5/M6 spine straps, M7 at $m7_pitch um, M8/M9 mesh of $mesh_width um straps at $mesh_pitch um"
