# Tile layout picture

read_db $::env(TILE_BUILD)/6_place.odb
save_image -width 1000 $::env(TILE_BUILD)/tq_shard_placed.png
