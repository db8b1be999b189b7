# Elbaite-TQ top floorplan

source $::env(TOP_ROOT)/flow/top/settings.tcl

read_views SS
read_verilog $build/synth/1_synth.v
link_design elbaite_tq
read_sdc $root/constraints/elbaite_tq.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc plain {name} { string map {\\ {}} $name }

# Bound the pins of a master whose names match a pattern, in um
proc pin_extent {master pattern} {
    set extent {}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        set box [$mterm getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $extent]} { set extent $corners; continue }
        set extent [list [expr {min([lindex $extent 0], [lindex $corners 0])}] [expr {min([lindex $extent 1], [lindex $corners 1])}] \
            [expr {max([lindex $extent 2], [lindex $corners 2])}] [expr {max([lindex $extent 3], [lindex $corners 3])}]]
    }
    if {![llength $extent]} { error "$pattern matches no pin of [$master getName]" }
    return [lmap value $extent { um $value }]
}

# Tile outline
# The read data pins span the notch's vertical inner edge and the write
# data pins its horizontal one, so the two buses give the notch's corner
# and size.
set tile [$db findMaster $tile_master]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
lassign [pin_extent $tile mem_rdata*] read_x0 read_y0 read_x1 read_y1
lassign [pin_extent $tile mem_wdata*] write_x0 write_y0 write_x1 write_y1
set notch_left [expr {$write_x0 + $write_x1 < $tile_width}]
set notch_low [expr {$read_y0 + $read_y1 < $tile_height}]
set notch_edge_x [expr {$notch_left ? $read_x0 : $read_x1}]
set notch_edge_y [expr {$notch_low ? $write_y0 : $write_y1}]
set notch_width [expr {$notch_left ? $notch_edge_x : $tile_width - $notch_edge_x}]
set notch_height [expr {$notch_low ? $notch_edge_y : $tile_height - $notch_edge_y}]
puts [format "tile %.3f x %.3f um, notch %.3f x %.3f um at the %s %s corner" $tile_width $tile_height \
    $notch_width $notch_height [expr {$notch_low ? "lower" : "upper"}] [expr {$notch_left ? "left" : "right"}]]

# Check the SRAM fits the notch
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
if {$sram_width > $notch_width || $sram_height > $notch_height} {
    error "the SRAM ($sram_width x $sram_height um) does not fit the notch ($notch_width x $notch_height um)"
}

# Die outline
foreach lib [$db getLibs] { if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found } }
set row_height [um [$site_object getHeight]]
set site_width [um [$site_object getWidth]]
set die_width [expr {4 * $tile_width + 2 * $notch_channel + $body_channel}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $tile_height + $spine_height + 2 * $row_height}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set spine_low [expr {$row_height + $tile_height}]
set spine_high [expr {$die_height - $row_height - $tile_height}]

# Initialize the floorplan
# The core stops one row short of the die's top and bottom edges, so that
# no rail runs along them.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# Read the track step of a pin layer
proc pin_track_step {master pattern axis} {
    set block [ord::get_db_block]
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
        return [um $step]
    }
    error "$pattern matches no pin of [$master getName]"
}

# Tile track steps
# A tile moves only by whole steps of its notch pins' layers, so that those
# pins stay on the top's tracks.
set track_step_x [pin_track_step $tile mem_wdata* x]
set track_step_y [pin_track_step $tile mem_rdata* y]

# Shift a placed macro by less than a track, within the core, so that the
# pins on its busiest layer of each direction stand on the top's tracks
proc snap_to_tracks {inst} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Count pin shapes per layer
    set counts {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                dict incr counts [$layer getName]
            }
        }
    }

    # Pick the busiest layer of each direction
    set best {}
    dict for {name count} $counts {
        set direction [[$tech findLayer $name] getDirection]
        if {![dict exists $best $direction] || $count > [lindex [dict get $best $direction] 1]} {
            dict set best $direction [list $name $count]
        }
    }

    # Measure the offset of its first pin from the track grid
    set shift {0 0}
    dict for {direction entry} $best {
        set layer [$tech findLayer [lindex $entry 0]]
        set grid [$block findTrackGrid $layer]
        set vertical [expr {$direction eq "VERTICAL"}]
        lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            if {[lindex [[$iterm getMTerm] getMPins] 0] eq ""} continue
            set on [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            if {[[$on getTechLayer] getName] ne [$layer getName]} continue
            set centre [expr {$vertical ? [$box xCenter] : [$box yCenter]}]
            set off [expr {($centre - $origin) % $step}]
            if {$off > $step / 2} { set off [expr {$off - $step}] }
            set bbox [$inst getBBox]
            set core [$block getCoreArea]
            set low [expr {$vertical ? [$bbox xMin] - [$core xMin] : [$bbox yMin] - [$core yMin]}]
            set high [expr {$vertical ? [$core xMax] - [$bbox xMax] : [$core yMax] - [$bbox yMax]}]
            if {$off > $low} { set off [expr {$off - $step}] }
            if {-$off > $high} { set off [expr {$off + $step}] }
            lset shift [expr {$vertical ? 0 : 1}] [expr {-$off}]
            break
        }
    }

    # Move the macro
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [lindex $shift 0]}] [expr {$y + [lindex $shift 1]}]
    return $shift
}

# Place a macro's lower left corner, then snap it to the tracks
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} { error "[$inst getName] did not land at ($x, $y)" }
    snap_to_tracks $inst
}

# Find the whole-track shift of a tile that makes the router's gcell under
# a notch-edge pin reach into the notch. These pins reach 0.2 um into the
# tile's obstruction, and a gcell that ends at the notch edge leaves the pin
# no capacity on any layer.
proc notch_pin_shift {inst pattern axis edge notch_side step} {
    global gcell_size gcell_margin
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set iterm [lindex [lmap iterm [$inst getITerms] { expr {[string match $pattern [[$iterm getMTerm] getName]] ? $iterm : [continue]} }] 0]
    if {$iterm eq ""} { error "no pin $pattern on [$inst getName]" }
    set pin [$iterm getBBox]
    set centre [um [expr {$axis eq "x" ? [$pin xCenter] : [$pin yCenter]}]]
    set low_room [um [expr {$axis eq "x" ? [$box xMin] - [$core xMin] : [$box yMin] - [$core yMin]}]]
    set high_room [um [expr {$axis eq "x" ? [$core xMax] - [$box xMax] : [$core yMax] - [$box yMax]}]]

    # Try 0, 1, -1, 2, -2 and so on up to 12 steps
    set tries [list 0]
    for {set count 1} {$count <= 12} {incr count} { lappend tries $count [expr {-$count}] }
    foreach count $tries {
        set shift [expr {$count * $step}]
        if {$shift < -$low_room - 1e-6 || $shift > $high_room + 1e-6} continue
        set gcell_low [expr {floor(($centre + $shift) / $gcell_size + 1e-9) * $gcell_size}]
        set reach [expr {$notch_side < 0 ? $edge + $shift - $gcell_low : $gcell_low + $gcell_size - $edge - $shift}]
        set inside [expr {min($centre + $shift - $gcell_low, $gcell_low + $gcell_size - $centre - $shift)}]
        if {$reach >= $gcell_margin && $inside >= $gcell_margin / 2} { return $shift }
    }
    error "no shift of [$inst getName] puts the gcells under $pattern into the notch"
}

# Tiles and SRAMs
# Shards 0 to 3 are placed left to right above the spine and 4 to 7 below
# it. Neighbours face their notches together, so even columns have the
# notch on the right and odd columns on the left. Both rows have it on the
# spine side.
set column_x [list 0.0 [expr {$tile_width + $notch_channel}] \
    [expr {2 * $tile_width + $notch_channel + $body_channel}] \
    [expr {3 * $tile_width + 2 * $notch_channel + $body_channel}]]
set orient_of {{0 0} R0 {1 0} MY {0 1} MX {1 1} R180}
set keepouts {}
set bodies {}
set notches {}

foreach cell [get_cells -filter "ref_name == $tile_master" *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {g_shard\\?\[(\d+)\\?\]} [$inst getName] -> shard]} { error "no shard index in [$inst getName]" }
    set upper [expr {$shard < 4}]
    set column [expr {$shard % 4}]
    set want_right [expr {$column % 2 == 0}]
    set want_low $upper

    # Place the tile
    set flip_x [expr {$want_right == $notch_left}]
    set flip_y [expr {$want_low != $notch_low}]
    set x [lindex $column_x $column]
    set y [expr {$upper ? $spine_high : $row_height}]
    place_at $inst $x $y [dict get $orient_of [list $flip_x $flip_y]]

    # Align the notch-edge pins with the gcells
    set placed [$inst getBBox]
    set edge_x [expr {$want_right ? [um [$placed xMax]] - $notch_width : [um [$placed xMin]] + $notch_width}]
    set edge_y [expr {$want_low ? [um [$placed yMin]] + $notch_height : [um [$placed yMax]] - $notch_height}]
    set shift_x [notch_pin_shift $inst mem_rdata* x $edge_x [expr {$want_right ? 1 : -1}] $track_step_x]
    set shift_y [notch_pin_shift $inst mem_wdata* y $edge_y [expr {$want_low ? -1 : 1}] $track_step_y]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + [dbu $shift_x]}] [expr {$location_y + [dbu $shift_y]}]
    $inst setPlacementStatus FIRM

    # Record notch, body and keep-outs
    set placed [$inst getBBox]
    set left [um [$placed xMin]]
    set low [um [$placed yMin]]
    set right [um [$placed xMax]]
    set high [um [$placed yMax]]
    set notch_x0 [expr {$want_right ? $right - $notch_width : $left}]
    set notch_x1 [expr {$notch_x0 + $notch_width}]
    set notch_y0 [expr {$want_low ? $low : $high - $notch_height}]
    set notch_y1 [expr {$notch_y0 + $notch_height}]
    set body_x0 [expr {$want_right ? $left : $notch_x1}]
    set body_x1 [expr {$want_right ? $notch_x0 : $right}]
    set arm_y0 [expr {$want_low ? $notch_y1 : $low}]
    set arm_y1 [expr {$want_low ? $high : $notch_y0}]
    lappend keepouts [list [expr {$body_x0 - $tile_halo}] [expr {$low - $tile_halo}] [expr {$body_x1 + $tile_halo}] [expr {$high + $tile_halo}]]
    lappend keepouts [list [expr {$left - $tile_halo}] [expr {$arm_y0 - $tile_halo}] [expr {$right + $tile_halo}] [expr {$arm_y1 + $tile_halo}]]
    lappend bodies [list $body_x0 $low $body_x1 $high] [list $left $arm_y0 $right $arm_y1]

    # Place the SRAM
    # It is placed in the notch's outer corner with its pin edge toward the
    # tile and its control pins toward the band along the inner edge.
    set ram [$block findInst "g_shard\\\[$shard\\\].u_spill_ram.u_sram"]
    if {$ram eq "NULL"} { error "no SRAM for shard $shard" }
    set ram_x [expr {$want_right ? $notch_x1 - $sram_width : $notch_x0}]
    set ram_y [expr {$want_low ? $notch_y0 : $notch_y1 - $sram_height}]
    set ram_orient [dict get $orient_of [list [expr {!$want_right}] [expr {!$want_low}]]]
    place_at $ram $ram_x $ram_y $ram_orient
    $ram setPlacementStatus FIRM
    set ram_box [$ram getBBox]
    set ram_x0 [um [$ram_box xMin]]
    set ram_y0 [um [$ram_box yMin]]
    set ram_x1 [um [$ram_box xMax]]
    set ram_y1 [um [$ram_box yMax]]
    lappend keepouts [list \
        [expr {$want_right ? $ram_x0 - $sram_pin_halo : $ram_x0}] \
        [expr {$want_low ? $ram_y0 - $sram_spine_halo : $ram_y0 - $sram_top_halo}] \
        [expr {$want_right ? $ram_x1 : $ram_x1 + $sram_pin_halo}] \
        [expr {$want_low ? $ram_y1 + $sram_top_halo : $ram_y1 + $sram_spine_halo}]]

    # Record the strip beside the pin edge and the band above the SRAM
    set strip [list \
        [expr {$want_right ? $notch_x0 : $ram_x1 + $sram_pin_halo}] \
        [expr {$want_low ? $ram_y0 : $ram_y0 - $sram_top_halo}] \
        [expr {$want_right ? $ram_x0 - $sram_pin_halo : $notch_x1}] \
        [expr {$want_low ? $ram_y1 + $sram_top_halo : $ram_y1}]]
    set band [list $notch_x0 [expr {$want_low ? $ram_y1 + $sram_top_halo : $notch_y0}] \
        $notch_x1 [expr {$want_low ? $notch_y1 : $ram_y0 - $sram_top_halo}]]
    dict set notches $shard [list $strip $band]
    puts [format "shard %d: tile %s at (%.3f, %.3f), SRAM %s at (%.3f, %.3f)" $shard [$inst getOrient] $left $low \
        [$ram getOrient] $ram_x0 $ram_y0]
}
if {[dict size $notches] != 8} { error "found [dict size $notches] tiles, not 8" }

# Channels
# The channels between tiles carry no cells, so they get no rows.
foreach x [lrange $column_x 0 end-1] next [lrange $column_x 1 end] {
    set x0 [expr {$x + $tile_width - $tile_halo}]
    set x1 [expr {$next + $tile_halo}]
    lappend keepouts [list $x0 0 $x1 $spine_low] [list $x0 $spine_high $x1 $die_height]
}

# Rows
# The rows are cut around each keep-out box rather than around instance
# outlines, because a tile's outline covers its notch.
set shortest_row 2.16
set rows_kept 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [um [$row_box yMin]]
    set row_y1 [um [$row_box yMax]]

    # Cut the row's span by every keep-out it meets
    set spans [list [list [um [$row_box xMin]] [um [$row_box xMax]]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky1 <= $row_y0 || $ky0 >= $row_y1} continue
        set cut {}
        foreach span $spans {
            lassign $span sx0 sx1
            if {$kx1 <= $sx0 || $kx0 >= $sx1} { lappend cut $span; continue }
            if {$kx0 > $sx0} { lappend cut [list $sx0 $kx0] }
            if {$kx1 < $sx1} { lappend cut [list $kx1 $sx1] }
        }
        set spans $cut
    }

    # Replace the row by one row a span
    set row_site [$row getSite]
    set row_site_width [$row_site getWidth]
    set row_name [$row getName]
    set row_orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
        set first [expr {int(ceil(([dbu [lindex $span 0]] - $origin_x) / double($row_site_width)))}]
        set last [expr {int(floor(([dbu [lindex $span 1]] - $origin_x) / double($row_site_width)))}]
        if {($last - $first) * $row_site_width < [dbu $shortest_row]} continue
        odb::dbRow_create $block ${row_name}_$part $row_site [expr {$origin_x + $first * $row_site_width}] $origin_y \
            $row_orient HORIZONTAL [expr {$last - $first}] $row_site_width
        incr part
        incr rows_kept
    }
}
puts "rows: $rows_kept left after cutting"

# Remove synthesis buffers
remove_buffers

# Taps
place_tapcells -master $tap_master -distance $tap_distance
source $root/flow/top/taps.tcl
puts "top: [tap_bare_rows 20] taps put in the notch rows"

# Make an inclusive region and group of the cells that match a pattern
proc notch_region {name box pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach cell [get_cells -regexp $pattern] {
        $group addInst [sta::sta_to_db_inst $cell]
        incr count
    }
    if {!$count} { error "region $name holds no instance" }
    puts [format "region %s: %d instances in %.1f um2" $name $count [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# Notch regions
# The read data and address registers go in the strip beside the SRAM's pin
# edge, the write data and control registers in the band. The regions are
# inclusive, so that hold buffers can join them later.
dict for {shard boxes} $notches {
    set ram "g_shard\\\[$shard\\\]\\.u_spill_ram\\."
    notch_region strip_$shard [lindex $boxes 0] "${ram}(mem_rdata|addr_q).*"
    notch_region band_$shard [lindex $boxes 1] "${ram}(wdata_q|ce_q|we_q).*"
}

# Notch companions
# A single-input cell joins a notch group when every other pin on its nets
# belongs to that group, its SRAM or a tile, and at least one belongs to the
# group. These are the inverters after a notch register's QN or between an
# SRAM output and a register. Left in the spine, each one after a write data
# register took its net up into the spine and back (70 fF, 1.1 ns of slew).
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential]} continue
    set inputs 0
    set home ""
    set fits 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm isInputSignal]} { incr inputs }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { set fits 0; break }
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set peer [$other getInst]
            set peer_master [[$peer getMaster] getName]
            if {$peer_master eq $tile_master || $peer_master eq $sram_master} continue
            set group [$peer getGroup]
            if {$group eq "NULL" || ![string match {strip_*} [$group getName]] && ![string match {band_*} [$group getName]]} { set fits 0; break }
            if {$home eq ""} { set home $group } elseif {$home ne $group} { set fits 0; break }
        }
        if {!$fits} break
    }
    if {$fits && $inputs == 1 && $home ne ""} {
        $home addInst $inst
        incr joined
    }
}
puts "notch: $joined inverters and buffers joined their register's region"

# Spine region
# Every other cell of the top is placed in the spine. Left free, the placer
# pulls the AHB and scan registers over the tiles toward their pins on the
# die edges, where no row stands.
set spine [odb::dbRegion_create $block spine]
$spine setRegionType INCLUSIVE
odb::dbBox_create $spine 0 [dbu $spine_low] [dbu $die_width] [dbu $spine_high]
set spine_group [odb::dbGroup_create $spine spine]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    $spine_group addInst $inst
    incr count
}
puts [format "region spine: %d instances in %.1f um2" $count [expr {$die_width * ($spine_high - $spine_low)}]]

# Write the outline record
set outline [open $build/die_outline.txt w]
puts $outline [format "die %.3f x %.3f um\narea %.1f um2\ntile %.3f x %.3f um\nnotch %.3f x %.3f um\nspine %.3f um from y %.3f to %.3f" \
    $die_width $die_height [expr {$die_width * $die_height}] $tile_width $tile_height $notch_width $notch_height \
    [expr {$spine_high - $spine_low}] $spine_low $spine_high]
foreach cell [get_cells -filter "ref_name == $tile_master || ref_name == $sram_master" *] {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    puts $outline [format "%-40s %-16s %-5s %9.3f %9.3f" [plain [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]]]
}
close $outline

# Write the tile bodies for the power grid
set table [open $build/tile_bodies.tsv w]
foreach body $bodies { puts $table [join $body \t] }
close $table

# Write the notches for the placement check
set table [open $build/notches.tsv w]
dict for {shard boxes} $notches {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    lassign [lindex $boxes 1] band_x0 band_y0 band_x1 band_y1
    puts $table [join [list $shard [expr {min($x0, $band_x0)}] [expr {min($y0, $band_y0)}] [expr {max($x1, $band_x1)}] [expr {max($y1, $band_y1)}]] \t]
}
close $table

write_db $build/2_floorplan.odb
status [format "floorplan: die %.3f x %.3f um (%.0f um2) from the tile abstract %s" $die_width $die_height \
    [expr {$die_width * $die_height}] $tile_lef]
