# Elbaite-TQ macro procedures

# Take a macro out of the database and give back what puts it back
proc take_out {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName] }
    }
    set record [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus] $pins]
    odb::dbInst_destroy $inst
    return $record
}

proc put_back {record} {
    set block [ord::get_db_block]
    lassign $record name master orient location status pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $pins { [$inst findITerm $pin] connect [$block findNet $net] }
}

proc macros_of {master} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }
}

# Put every new cell without a group into the region under it, or into the
# spine when it stands in no region. The cell is then moved wholly inside its
# region, because the legalizer gives up on a region group when one of its
# cells sticks out of the region (DPL-0017, seen on a hold buffer that crossed
# a notch strip's edge by 0.1 um).
proc join_regions {} {
    set block [ord::get_db_block]
    set spine [$block findRegion spine]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        # The region under the cell's centre, or else the nearest one, with
        # the cell set a little inside its edge: a clock buffer that the
        # tree builder left over an SRAM or a tile then stays near its
        # sinks. Put into the spine, a notch band's buffers moved up to
        # 60 um, and set on a region's very edge, one stopped the legalizer
        # (DPL-0017).
        set home $spine
        set nearest 1e18
        set inside 0
        foreach region [$block getRegions] {
            set bound [lindex [$region getBoundaries] 0]
            set dx [expr {max(0, [$bound xMin] - $x_centre, $x_centre - [$bound xMax])}]
            set dy [expr {max(0, [$bound yMin] - $y_centre, $y_centre - [$bound yMax])}]
            if {$dx + $dy == 0} { set home $region; set inside 1; break }
            if {$dx + $dy < $nearest} { set home $region; set nearest [expr {$dx + $dy}] }
        }
        # A cell inside that sticks out of the region, or stands on its edge,
        # goes a little inside too: a hold buffer set exactly on a notch
        # strip's corner stopped the legalizer (DPL-0017).
        set bound [lindex [$home getBoundaries] 0]
        set inset [ord::microns_to_dbu 1.08]
        set box [$inst getBBox]
        if {$inside && [$box xMin] > [$bound xMin] && [$box yMin] > [$bound yMin] && [$box xMax] < [$bound xMax] && [$box yMax] < [$bound yMax]} {
            set inset 0
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {min(max($x, [$bound xMin] + $inset), [$bound xMax] - $width - $inset)}] \
            [expr {min(max($y, [$bound yMin] + $inset), [$bound yMax] - $height - $inset)}]
        [lindex [$home getGroups] 0] addInst $inst
        incr joined
    }
    return $joined
}
