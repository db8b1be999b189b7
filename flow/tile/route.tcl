# Tile detailed routing

source flow/tile/setup.tcl
tile_open $tile_build/8_groute.odb

# Route on the global guides, on the layers that tile_open sets
detailed_route -output_drc $tile_build/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $tile_build/reports/9_route_antennas.rpt

tile_save 9_route
