# Shard tile, functional mode, for the timing views

# Drop the input drivers, which the top's own buffers replace
set tile_views 1
source constraints/tq_shard.func.sdc
