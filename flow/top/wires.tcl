# Elbaite-TQ top: a net's routed wire as a Tcl list, and back
#
# The patch stage routes its changed nets in a copy of the database whose
# other nets stand as special wiring, and carries the new wires over to the
# database that keeps every other wire as it was. A record holds an opcode,
# the decoder's position of it (which a later junction names), and its
# arguments; instances, terminals, layers, vias and rules go by name.

proc wire_records {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set records {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        set id [$decoder getJunctionId]
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                lappend records [list PATH $id [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                lappend records [list JUNCTION $id [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_SHORT {
                lappend records [list SHORT $id [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_VWIRE {
                lappend records [list VWIRE $id [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend records [list POINT $id {*}[$decoder getPoint]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend records [list POINT_EXT $id {*}[$decoder getPoint_ext]]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend records [list VIA $id [[$decoder getVia] getName]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend records [list TECH_VIA $id [[$decoder getTechVia] getName]]
            } \
            $::odb::dbWireDecoder_RECT {
                # The decoder gives a patch only through output arguments;
                # the wire holds its four offsets from the last point at the
                # opcode's position and the three after it
                lappend records [list RECT $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            } \
            $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend records [list ITERM $id [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } \
            $::odb::dbWireDecoder_BTERM {
                lappend records [list BTERM $id [[$decoder getBTerm] getName]]
            } \
            $::odb::dbWireDecoder_RULE {
                # The net's own rule is given to every path when the wire is
                # written again (the decoder's getRule fails on a path
                # without one)
            } \
            default { error "net [$net getName]: wire opcode $op has no record" }
    }
    return $records
}

# Write a net's wire from its records, in the current block. A path that
# starts from a junction takes the encoder's id of the junction's record.
proc wire_from_records {net records} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set ids {}
    set ndr [$net getNonDefaultRule]
    foreach record $records {
        set args [lassign $record op id]
        set new ""
        switch -- $op {
            PATH {
                lassign $args layer type
                set layer [$tech findLayer $layer]
                if {$ndr eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type [$ndr getLayerRule $layer] }
            }
            JUNCTION {
                lassign $args junction layer type
                if {$ndr eq "NULL"} {
                    $encoder newPath [dict get $ids $junction] $type
                } else {
                    $encoder newPath [dict get $ids $junction] $type [$ndr getLayerRule [$tech findLayer $layer]]
                }
            }
            SHORT {
                lassign $args junction layer type
                $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
            }
            VWIRE {
                lassign $args junction layer type
                $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
            }
            POINT { set new [$encoder addPoint {*}$args] }
            POINT_EXT { set new [$encoder addPoint {*}$args] }
            VIA {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} { error "net [$net getName]: no block via [lindex $args 0]" }
                set new [$encoder addVia $via]
            }
            TECH_VIA { set new [$encoder addTechVia [$tech findVia [lindex $args 0]]] }
            RECT { $encoder addRect {*}$args }
            ITERM {
                lassign $args inst mterm
                set iterm [[$block findInst $inst] findITerm $mterm]
                if {$iterm eq "NULL"} { error "net [$net getName]: no pin $inst/$mterm" }
                $encoder addITerm $iterm
            }
            BTERM { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
            RULE { }
            default { error "net [$net getName]: unknown wire record $op" }
        }
        if {$new ne ""} { dict set ids $id $new }
    }
    $encoder end
}

# The routing copy: every routed net but the changed ones becomes special
# wiring with its segments, vias and patches as they stand, so that the
# router takes them as fixed shapes and routes the changed nets alone.
# Gives the number of nets so held.
proc hold_as_special {changed} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set held 0
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::new_dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] vx vy
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { error "net [$net getName]: a block via, which the routing copy does not take" }
                    odb::dbSBox_create $swire $via $vx $vy NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        # The path iterator leaves out the patches: each one stands on the
        # layer of the path that holds it, off that path's last point
        set layer ""
        foreach record [wire_records $net] {
            set args [lassign $record op id]
            switch -- $op {
                PATH { set layer [lindex $args 0] }
                JUNCTION - SHORT - VWIRE { set layer [lindex $args 1] }
                POINT - POINT_EXT { lassign $args px py }
                TECH_VIA { set layer "" }
                RECT {
                    if {$layer eq ""} { error "net [$net getName]: a patch after a via, whose layer the routing copy can't tell" }
                    lassign $args dx0 dy0 dx1 dy1
                    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
        # Its global-route guides go too: the router takes a guide of a
        # special net as one not connected to the design (DRT-0218)
        $net clearGuides
        $net setSpecial
        incr held
    }
    return $held
}

# The router's stored pin access, taken out before each route of the
# routing copy: with it, the router crashed writing its new access points
# back (dbITerm::setAccessPoint)
proc clear_access_points {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
}

# The ground that a set of nets' wires cover, as boxes around their points
# margin dbu wide, joined where they overlap
proc wire_boxes {names margin} {
    set block [ord::get_db_block]
    set boxes {}
    foreach name $names {
        set xs {}
        set ys {}
        foreach record [wire_records [$block findNet $name]] {
            if {[lindex $record 0] in {POINT POINT_EXT}} {
                lappend xs [lindex $record 2]
                lappend ys [lindex $record 3]
            }
        }
        if {![llength $xs]} continue
        lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
    # Join overlapping boxes until none overlap
    set joined 1
    while {$joined} {
        set joined 0
        set result {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set merged 0
            for {set i 0} {$i < [llength $result]} {incr i} {
                lassign [lindex $result $i] a0 b0 a1 b1
                if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
                    lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
                    set merged 1
                    set joined 1
                    break
                }
            }
            if {!$merged} { lappend result $box }
        }
        set boxes $result
    }
    return $boxes
}

# The router's check (drt::check_drc) over the ground of the changed nets:
# each marker that names a changed net, as {type layer nets box}, the box in
# um. The reports go
# to PREFIX.N.rpt, one for each box.
proc changed_net_markers {changed prefix} {
    set found {}
    set index 0
    foreach box [wire_boxes [dict keys $changed] 1000] {
        set file $prefix.[incr index].rpt
        file delete $file
        drt::check_drc -box $box -output_file $file
        if {![file exists $file]} continue
        set stream [open $file]
        set text [read $stream]
        close $stream
        foreach {all type nets x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
            # Split on spaces, not as a list, since the names keep their backslashes
            set names {}
            foreach src [split [string trim $nets] " "] {
                if {[string match net:* $src]} { lappend names [string range $src 4 end] }
            }
            set mine 0
            foreach name $names { if {[dict exists $changed $name]} { set mine 1 } }
            if {$mine} { lappend found [list $type $layer $names [list $x0 $y0 $x1 $y1]] }
        }
    }
    return $found
}
