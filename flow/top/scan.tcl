# Elbaite-TQ top scan flops

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/phases.tcl

read_views SS
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Refuse storage cells that have no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL|ICG)} $master] && ![regexp {^DFFHQNx\d_} $master]} {
        error "[$inst getName] is a $master, which has no rising-edge scan twin"
    }
}

# Scan inputs hang on one tie-low cell until the chains are stitched after
# global placement, and repair leaves the tie net alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] u_scan_tie_low]
set scan_zero [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $scan_zero
[lindex [[$block findRegion spine] getGroups] 0] addInst $tie

# Swap every DFFHQN for the SDFH of the same size and flavour. The new flop
# keeps the old one's name, nets and region group, since the notch registers
# must stay in their strip and band.
set flops [lmap inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d_} [[$inst getMaster] getName]]} continue
    set inst
}]
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_zero
    if {$group ne "NULL"} { $group addInst $flop }
}
$scan_zero setDoNotTouch 1
puts "top: swapped [llength $flops] flops for scan flops"

# Buffer the scan controls at their ports. Case analysis holds them in both
# modes, so buffer_ports would skip them, but they switch on the tester.
foreach port {scan_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] u_${port}_buffer]
    set buffered [odb::dbNet_create $block ${port}_buffered]
    foreach iterm $loads { $iterm connect $buffered }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    [lindex [[$block findRegion spine] getGroups] 0] addInst $buffer
}

# Count the flops of each shift phase
read_sdc $root/constraints/elbaite_tq.shift.sdc
set phases [shift_phases]
set counts {0 0 0 0}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $phases $name]} { error "$name is clocked by no shift clock" }
    set phase [dict get $phases $name]
    lset counts $phase [expr {[lindex $counts $phase] + 1}]
}
set total [tcl::mathop::+ {*}$counts]
foreach phase {0 1 2 3} {
    set share [expr {double([lindex $counts $phase]) / $total}]
    puts [format "top: phase %d holds %d flops (%.1f%%)" $phase [lindex $counts $phase] [expr {100 * $share}]]
    if {$share > $phase_limit} { error "phase $phase holds more than [expr {100 * $phase_limit}]% of the flops" }
}

write_db $build/2_scan.odb
status [format "scan: %d scan flops, phases %s" [llength $flops] [join $counts " / "]]
