# Top pins with the AHB-Lite slave on the die's bottom edge

source $::env(TOP_ROOT)/flow/top/settings.tcl

read_views ""
read_db $build/3_pdn.odb

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# Spine between the rows of tiles
set lower_tops {}
set upper_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    regexp {g_shard\\?\[(\d+)\\?\]} [$inst getName] -> shard
    if {$shard < 4} { lappend upper_bottoms [um [[$inst getBBox] yMin]] } else { lappend lower_tops [um [[$inst getBBox] yMax]] }
}
set spine_low [expr {[tcl::mathfunc::max {*}$lower_tops] + 0.5}]
set spine_high [expr {[tcl::mathfunc::min {*}$upper_bottoms] - 0.5}]
set left "left:$spine_low-$spine_high"
set right "right:$spine_low-$spine_high"

# Streams, clocks and shift controls at the spine's ends
set_io_pin_constraint -region $left -pin_names \
    {core_clk core_rst_n insert_valid insert_ready insert_data[*] time_tick time_now[*]}
set_io_pin_constraint -region $left -pin_names {hclk hresetn scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_mode scan_en}
set_io_pin_constraint -region $right -pin_names {release_valid[*] release_ready[*] release_data[*]}

# Scan chains on the end nearer their tile, and the top's own on the left
for {set shard 0} {$shard < $shards} {incr shard} {
    set names {}
    for {set chain [expr {$shard * $tile_chains}]} {$chain < ($shard + 1) * $tile_chains} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
    set_io_pin_constraint -region [expr {$shard % 4 < 2 ? $left : $right}] -pin_names $names
}
set own {}
for {set chain $top_first_chain} {$chain < $top_first_chain + $top_chains} {incr chain} { lappend own "scan_in\[$chain\]" "scan_out\[$chain\]" }
set_io_pin_constraint -region $left -pin_names $own

# AHB-Lite on the bottom edge under the middle of the die
set_io_pin_constraint -region bottom:150-250 -pin_names \
    {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hresp hrdata[*]}

place_pins -hor_layers $side_layers -ver_layers $edge_layers -min_distance 2 -min_distance_in_tracks
write_db $build/4_pins.odb
