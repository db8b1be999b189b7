# Elbaite-TQ shift phases

# Give the shift phase of every register by instance name, from the timer
# with the shift constraints read
proc shift_phases {} {
    set phases [dict create]
    foreach phase {0 1 2 3} {
        foreach inst [all_registers -clock [get_clocks scan_clk$phase] -edge_triggered] {
            # Skip the tiles, whose views carry every shift clock and whose
            # chains leave on scan ports of their own
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock]} continue
            set name [$db_inst getName]
            if {[dict exists $phases $name]} { error "$name is clocked by two shift clocks" }
            dict set phases $name $phase
        }
    }
    return $phases
}
