# Hold across the tile boundary, for the top's ECO sessions
#
# A tile's Liberty view holds one table for each arc, and write_timing_model
# fills it with the tile's latest arrivals without derates. The top then
# takes 5% off for its early derate. On the e3 top, the path from shard 6's
# mem_wdata[35] into its notch write-data register held 26.8 ps of hold at
# SS at the top and -9.0 ps in flat timing of both netlists: the view gives
# 418.4 ps from clk to that pin at its smallest load, the tile alone gives
# 420.3 ps at the latest without derates and 368.0 ps at the earliest with
# them, and the top read 396.3 ps. Over the tile's 314 data outputs the
# earliest arrival is 0.860 to 0.887 of the latest without derates at SS,
# and 0.872 to 0.906 at FF.
#
# The same holds for the view's hold checks at the tile's inputs, which
# count the tile's clock and data paths without derates, while flat timing
# takes the late clock and the early data: on mem_rdata[27] of shard 0 the
# top read 7.3 ps more hold slack at FF than flat timing did, against a
# view hold time of 102.6 ps.
#
# These settings are for the flow's own repair sessions only. The committed
# SDC, which sign-off reads, keeps the specification's derates. In the
# sessions that repair hold, the tile's delay arcs get the lowest ratio
# seen, rounded down, as their early derate, and its hold checks 10% more
# hold time, so that the top repairs what flat timing sees.
set tile_view_early_delay 0.86
set tile_view_hold_check 1.10

proc tile_view_hold_margins {} {
    global tile_view_early_delay tile_view_hold_check
    set cells [get_lib_cells -quiet */tq_shard]
    if {![llength $cells]} { error "no tile view is loaded, so the boundary can't be derated" }
    set_timing_derate -cell_delay -early $tile_view_early_delay $cells
    set_timing_derate -cell_check -early $tile_view_hold_check $cells
    puts "top: tile views derated for hold: delay arcs early $tile_view_early_delay, hold checks $tile_view_hold_check"
}
