# Elbaite-TQ top routed wires as records

# Name the decoder's opcodes
set wire_opcodes [dict create \
    $::odb::dbWireDecoder_PATH PATH \
    $::odb::dbWireDecoder_JUNCTION JUNCTION \
    $::odb::dbWireDecoder_SHORT SHORT \
    $::odb::dbWireDecoder_VWIRE VWIRE \
    $::odb::dbWireDecoder_POINT POINT \
    $::odb::dbWireDecoder_POINT_EXT POINT_EXT \
    $::odb::dbWireDecoder_VIA VIA \
    $::odb::dbWireDecoder_TECH_VIA TECH_VIA \
    $::odb::dbWireDecoder_RECT RECT \
    $::odb::dbWireDecoder_ITERM ITERM \
    $::odb::dbWireDecoder_BTERM BTERM \
    $::odb::dbWireDecoder_RULE RULE]

# Read a net's wire as records {opcode id args}
# The id is the decoder's position, which a later junction refers to.
# Objects go by name, so that the records can be written to another database.
proc wire_records {net} {
    global wire_opcodes
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set records {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        if {![dict exists $wire_opcodes $op]} { error "net [$net getName]: wire opcode $op has no record" }
        set name [dict get $wire_opcodes $op]
        switch -- $name {
            PATH {
                lappend records [list PATH $id [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            JUNCTION - SHORT - VWIRE {
                lappend records [list $name $id [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            POINT {
                lappend records [list POINT $id {*}[$decoder getPoint]]
            }
            POINT_EXT {
                lappend records [list POINT_EXT $id {*}[$decoder getPoint_ext]]
            }
            VIA {
                lappend records [list VIA $id [[$decoder getVia] getName]]
            }
            TECH_VIA {
                lappend records [list TECH_VIA $id [[$decoder getTechVia] getName]]
            }
            RECT {
                # The decoder returns a patch only through output arguments,
                # so its four offsets are read from the wire data directly.
                lappend records [list RECT $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            }
            ITERM {
                set iterm [$decoder getITerm]
                lappend records [list ITERM $id [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM {
                lappend records [list BTERM $id [[$decoder getBTerm] getName]]
            }
            RULE {
                # Skip the rule record. getRule fails on a path without a
                # rule, and the net's own rule is given to every path again
                # when the wire is written.
            }
        }
    }
    return $records
}

# Write a net's wire from its records in the current block
proc wire_from_records {net records} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set ndr [$net getNonDefaultRule]

    # Map decoder ids to encoder ids
    set ids {}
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
            POINT - POINT_EXT {
                set new [$encoder addPoint {*}$args]
            }
            VIA {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} { error "net [$net getName]: no block via [lindex $args 0]" }
                set new [$encoder addVia $via]
            }
            TECH_VIA {
                set new [$encoder addTechVia [$tech findVia [lindex $args 0]]]
            }
            RECT {
                $encoder addRect {*}$args
            }
            ITERM {
                lassign $args inst mterm
                set iterm [[$block findInst $inst] findITerm $mterm]
                if {$iterm eq "NULL"} { error "net [$net getName]: no pin $inst/$mterm" }
                $encoder addITerm $iterm
            }
            BTERM {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            RULE { }
            default { error "net [$net getName]: unknown wire record $op" }
        }
        if {$new ne ""} { dict set ids $id $new }
    }
    $encoder end
}

# Hold every other routed net as special wiring
# The router then keeps off their shapes and routes the changed nets alone.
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

        # Copy segments and vias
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

        # Copy patches
        # The path iterator skips patches. Each one is on the layer of its
        # path, offset from that path's last point.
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

        # Drop the wire and its guides
        # The router reads a special net's guide as one that reaches no pin
        # (DRT-0218).
        odb::dbWire_destroy $wire
        $net clearGuides
        $net setSpecial
        incr held
    }
    return $held
}

# Clear the stored pin access
# With it left in, the router crashed writing its new access points back
# (dbITerm::setAccessPoint).
proc clear_access_points {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
}

# Box the ground of a set of nets' wires
# The ground is the set of square windows that the wires cross, each grown
# by the margin. A box around each net, joined where boxes meet, grew to the
# whole die for the nets of buffers that feed all eight tiles, and the
# router's check over it ran out of memory (37 GB) on the h1 trial.
set wire_window 50.0
proc wire_boxes {names margin} {
    global wire_window
    set block [ord::get_db_block]
    set window [ord::microns_to_dbu $wire_window]

    # Collect the windows that each path segment crosses
    set windows {}
    foreach name $names {
        set last ""
        foreach record [wire_records [$block findNet $name]] {
            set kind [lindex $record 0]
            if {$kind in {PATH JUNCTION SHORT VWIRE}} { set last ""; continue }
            if {$kind ni {POINT POINT_EXT}} continue
            set point [lrange $record 2 3]
            if {$last eq ""} { set last $point }
            lassign $last x0 y0
            lassign $point x1 y1
            set column_low [expr {int(floor((min($x0, $x1) - $margin) / double($window)))}]
            set column_high [expr {int(floor((max($x0, $x1) + $margin) / double($window)))}]
            set row_low [expr {int(floor((min($y0, $y1) - $margin) / double($window)))}]
            set row_high [expr {int(floor((max($y0, $y1) + $margin) / double($window)))}]
            for {set column $column_low} {$column <= $column_high} {incr column} {
                for {set row $row_low} {$row <= $row_high} {incr row} { dict set windows "$column $row" 1 }
            }
            set last $point
        }
    }

    # Grow each window by the margin
    set boxes {}
    foreach key [lsort [dict keys $windows]] {
        lassign $key column row
        lappend boxes [list [expr {$column * $window - $margin}] [expr {$row * $window - $margin}] \
            [expr {($column + 1) * $window + $margin}] [expr {($row + 1) * $window + $margin}]]
    }
    return $boxes
}

# Check the ground of the changed nets
# Returns each marker of drt::check_drc that names a changed net, as
# {type layer nets box} with the box in um. Each box gets its own report
# (PREFIX.N.rpt).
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
            # Split the sources on spaces rather than as a list, because
            # the net names keep their backslashes
            set names {}
            foreach source [split [string trim $nets] " "] {
                if {[string match net:* $source]} { lappend names [string range $source 4 end] }
            }
            set mine 0
            foreach name $names { if {[dict exists $changed $name]} { set mine 1 } }
            if {$mine} { lappend found [list $type $layer $names [list $x0 $y0 $x1 $y1]] }
        }
    }
    return $found
}
