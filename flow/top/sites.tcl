# Elbaite-TQ top: a new cell on the free sites nearest its spot, in its
# region, without the legalizer
#
# Legalizing takes the tiles and SRAMs out of the database (settings.tcl,
# legalize), which would leave every net on their pins to be routed again.
# A cell's spot is its location when this is called; it goes to the free
# run of sites nearest to it, by the sum of the distances along x and y,
# within reach um and inside the bounds of its region when it has one.
# Rows stand only in the notches and the spine, so a tile's bounding box,
# which covers its notch, is not counted as taken; the SRAMs, every other
# cell and each hard placement blockage are.
#
# On a routed database, wired (from wired_spans) gives the spans of each
# row that other nets' wires and vias on M1 and M2 cross, and a site is
# taken as clear when, over the cell, no M1 wire or via stands
# and other nets hold at most wired_m2_tracks of the row's M2 tracks, so
# that the router can reach the cell's pins from M2. The cell
# then goes to the nearest clear run, or to the nearest free one when none
# is clear within reach: on the f2 run the router could not reach three of
# 100 delay cells set under other nets' M2 wires, whose wires it was told
# to keep (three shorts on M2).
proc wired_spans {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set base [[[lindex $rows 0] getBBox] yMin]
    set spans {}
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::new_dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
                } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                    continue
                }
                set layer [expr {[$shape isVia] ? "V" : [[$shape getTechLayer] getName]}]
                set first [expr {int(floor(([$shape yMin] - $base) / double($height)))}]
                set last [expr {int(floor(([$shape yMax] - 1 - $base) / double($height)))}]
                for {set row $first} {$row <= $last} {incr row} {
                    dict lappend spans $row [list [$shape xMin] [$shape xMax] $layer [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
        }
    }
    return [list $base $height $spans]
}

set wired_m2_tracks 3

proc place_on_free_sites {inst reach_um {wired {}}} {
    global wired_m2_tracks
    global tile_master
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set reach [ord::microns_to_dbu $reach_um]
    set group [$inst getGroup]
    set bound [expr {$group eq "NULL" ? "" : [lindex [[$group getRegion] getBoundaries] 0]}]
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] getName] eq $tile_master} continue
        set box [$other getBBox]
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x0 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y0 + $reach} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best ""
    set best_distance 1e18
    set clear ""
    set clear_distance 1e18
    if {[llength $wired]} { lassign $wired wired_base wired_height wired_rows }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {abs([$rbox yMin] - $y0) > $reach} continue
        if {$bound ne "" && ([$rbox yMin] < [$bound yMin] || [$rbox yMax] > [$bound yMax])} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set busy {}
        foreach box $taken {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= [$rbox yMin] || $by0 >= [$rbox yMax]} continue
            lappend busy [list $bx0 $bx1]
        }
        set low [expr {max([$rbox xMin], $x0 - $reach)}]
        set high [expr {min([$rbox xMax], $x0 + $reach)}]
        if {$bound ne ""} {
            set low [expr {max($low, [$bound xMin])}]
            set high [expr {min($high, [$bound xMax])}]
        }
        set row_wires {}
        if {[llength $wired]} {
            set key [expr {int(floor(([$rbox yMin] - $wired_base) / double($wired_height)))}]
            if {[dict exists $wired_rows $key]} { set row_wires [dict get $wired_rows $key] }
        }
        set start [expr {$origin + int(ceil(($low - $origin) / double($site))) * $site}]
        for {set x $start} {$x + $width <= $high} {incr x $site} {
            set free 1
            foreach span $busy {
                lassign $span bx0 bx1
                if {$x < $bx1 && $x + $width > $bx0} { set free 0; break }
            }
            if {!$free} continue
            set distance [expr {abs($x - $x0) + abs([$rbox yMin] - $y0)}]
            if {$distance < $best_distance} { set best [list $x [$rbox yMin] [$row getOrient]]; set best_distance $distance }
            if {[llength $wired] && $distance < $clear_distance} {
                set is_clear 1
                set tracks {}
                foreach span $row_wires {
                    lassign $span wx0 wx1 layer wy
                    if {$x >= $wx1 || $x + $width <= $wx0} continue
                    if {$layer ne "M2"} { set is_clear 0; break }
                    dict set tracks $wy 1
                }
                if {[dict size $tracks] > $wired_m2_tracks} { set is_clear 0 }
                if {$is_clear} { set clear [list $x [$rbox yMin] [$row getOrient]]; set clear_distance $distance }
            }
        }
    }
    if {$best eq ""} { error "no free site within $reach_um um for [$inst getName]" }
    if {$clear ne ""} {
        set best $clear
        set best_distance $clear_distance
    } elseif {[llength $wired]} {
        puts "top: no site clear of other wires within $reach_um um for [$inst getName], so it stands under them"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [ord::dbu_to_microns $best_distance]
}
