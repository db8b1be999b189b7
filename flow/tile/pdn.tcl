# Tile power grid

source flow/tile/setup.tcl
tile_open $tile_build/2_scan.odb

# Supplies of every cell, taps and the scan tie included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails under the rows, M5 and M6 straps, and M6 pins for the top's M7 straps
define_pdn_grid -name tile -pins M6
foreach layer $tile_rail_layers {
  add_pdn_stripe -grid tile -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch [dict get $tile_strap_pitch M5] -offset 2.0
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch [dict get $tile_strap_pitch M6] -offset 2.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Both nets must reach every cell
check_power_grid -net VDD
check_power_grid -net VSS

tile_save 3_pdn
