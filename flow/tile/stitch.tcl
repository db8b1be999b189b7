# Tile scan chains

source flow/tile/setup.tcl
source flow/scan/stitch.tcl
tile_open $tile_build/4_global.odb

# Stitch the chains on the global placement, each inside one phase
scan_stitch tq_shard $tile_chains 0 $tile_build/$tile_chain_file

tile_save 5_stitch
