# Shard tile, scan shift mode, for the top flow's shift-mode timing views

# Drop the input drivers, which the top's own buffers replace
set tile_views 1
source constraints/tq_shard.shift.sdc
