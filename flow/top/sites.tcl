# Elbaite-TQ top free sites for patch cells

# Map the rows under M1 and M2 wires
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
                    set layer V
                } else {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer ni {M1 M2}} continue
                }
                set first [expr {int(floor(([$shape yMin] - $base) / double($height)))}]
                set last [expr {int(floor(([$shape yMax] - 1 - $base) / double($height)))}]
                set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
                for {set row $first} {$row <= $last} {incr row} {
                    dict lappend spans $row [list [$shape xMin] [$shape xMax] $layer $centre]
                }
            }
        }
    }
    return [list $base $height $spans]
}

# A site is clear of wires when no M1 shape crosses the cell and other nets
# hold at most this many of its M2 tracks. The router could not reach three
# delay cells that were placed under more.
set wired_m2_tracks 3

# Place a cell on the nearest free sites in its region
# The legalizer is not used on a routed top, because it takes the tiles and
# SRAMs out and their nets would lose their wires.
proc place_on_free_sites {inst reach_um {wired {}} {m2_tracks {}}} {
    global wired_m2_tracks tile_master
    if {$m2_tracks eq ""} { set m2_tracks $wired_m2_tracks }
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set reach [ord::microns_to_dbu $reach_um]
    set group [$inst getGroup]
    set bound [expr {$group eq "NULL" ? "" : [lindex [[$group getRegion] getBoundaries] 0]}]
    if {[llength $wired]} { lassign $wired wired_base wired_height wired_rows }

    # Collect taken boxes
    # A tile's box covers its notch rows, so the tiles are left out.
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

    # Scan the rows in reach
    set best ""
    set best_distance 1e18
    set clear ""
    set clear_distance 1e18
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $y0) > $reach} continue
        if {$bound ne "" && ($row_y < [$bound yMin] || [$row_box yMax] > [$bound yMax])} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]

        # Gather the row's obstacles
        set busy {}
        foreach box $taken {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $row_y || $by0 >= [$row_box yMax]} continue
            lappend busy [list $bx0 $bx1]
        }
        set row_wires {}
        if {[llength $wired]} {
            set key [expr {int(floor(($row_y - $wired_base) / double($wired_height)))}]
            if {[dict exists $wired_rows $key]} { set row_wires [dict get $wired_rows $key] }
        }

        # Try each site in reach
        set low [expr {max([$row_box xMin], $x0 - $reach)}]
        set high [expr {min([$row_box xMax], $x0 + $reach)}]
        if {$bound ne ""} {
            set low [expr {max($low, [$bound xMin])}]
            set high [expr {min($high, [$bound xMax])}]
        }
        set start [expr {$origin + int(ceil(($low - $origin) / double($site))) * $site}]
        for {set x $start} {$x + $width <= $high} {incr x $site} {
            set free 1
            foreach span $busy {
                lassign $span bx0 bx1
                if {$x < $bx1 && $x + $width > $bx0} { set free 0; break }
            }
            if {!$free} continue
            set distance [expr {abs($x - $x0) + abs($row_y - $y0)}]
            if {$distance < $best_distance} {
                set best [list $x $row_y [$row getOrient]]
                set best_distance $distance
            }
            if {![llength $wired] || $distance >= $clear_distance} continue
            set is_clear 1
            set tracks {}
            foreach span $row_wires {
                lassign $span wx0 wx1 layer wy
                if {$x >= $wx1 || $x + $width <= $wx0} continue
                if {$layer ne "M2"} { set is_clear 0; break }
                dict set tracks $wy 1
            }
            if {[dict size $tracks] > $m2_tracks} { set is_clear 0 }
            if {$is_clear} {
                set clear [list $x $row_y [$row getOrient]]
                set clear_distance $distance
            }
        }
    }

    # Place the cell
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
