# Tile layout picture

read_db $::env(TILE_IMAGE_DB)
save_image -width $::env(TILE_IMAGE_WIDTH) $::env(TILE_IMAGE)
