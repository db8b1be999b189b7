# Tile detailed routing

source flow/tile/setup.tcl
tile_open $tile_build/8_groute.odb

# Route on the global guides, M1 pins and M2 to M6 wires
detailed_route -bottom_routing_layer M2 -top_routing_layer $tile_top_layer \
  -output_drc $tile_build/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $tile_build/reports/9_route_antennas.rpt

tile_save 9_route
