# Tile scan flops

source flow/tile/setup.tcl
source flow/scan/stitch.tcl
tile_open $tile_build/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Refuse storage cells that have no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL|ICG)} $master] && ![regexp {^DFFHQNx\d_} $master]} {
    error "[$inst getName] is a $master, which has no rising-edge scan twin"
  }
}

# Scan enable comes from its port. Scan inputs hang on one tie-low cell until
# the chains are stitched after global placement, so that no chain order is
# fixed before the flops have their places. Repair leaves the tie net alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] u_scan_tie_low]
set scan_zero [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $scan_zero

# Swap every DFFHQN for the SDFH of the same size and flavour, keeping its
# name and nets. swapMaster refuses a master with more pins.
set flops [lmap inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_} [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_zero
}
$scan_zero setDoNotTouch 1
puts "tile: swapped [llength $flops] flops for scan flops"

# Buffer the scan controls at their ports. buffer_ports skips them, because
# case analysis holds them in both modes, but they switch on the tester.
foreach port {scan_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] u_${port}_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads { $iterm connect $buffered }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

# Count the flops behind each shift-clock mux
set counts {0 0 0 0}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set phase [scan_flop_phase $inst]
  if {$phase eq ""} { error "[$inst getName] is clocked by no shift-clock mux" }
  lset counts $phase [expr {[lindex $counts $phase] + 1}]
}
set total [tcl::mathop::+ {*}$counts]
foreach phase {0 1 2 3} {
  set share [expr {double([lindex $counts $phase]) / $total}]
  puts [format "tile: phase %d holds %d flops (%.1f%%)" $phase [lindex $counts $phase] [expr {100 * $share}]]
  if {$share > $tile_phase_limit} { error "phase $phase holds more than [expr {100 * $tile_phase_limit}]% of the flops" }
}

tile_save 2_scan
