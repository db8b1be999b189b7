# Tile floorplan

source flow/tile/setup.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $tile_build/synth/1_synth.v
link_design tq_shard
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the cell area with every flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# Take the frozen outline, whose notch is a quarter of the bounding box, and
# report the utilization of the L that the netlist gives at the end of the flow
lassign $tile_min_notch min_notch_width min_notch_height
lassign $tile_outline width height
set notch_width [expr {$width / 2.0}]
set notch_height [expr {$height / 2.0}]
if {$notch_width < $min_notch_width || $notch_height < $min_notch_height} {
  error "tile: notch $notch_width x $notch_height um is smaller than $tile_min_notch"
}
set final_area [expr {$cell_area * $tile_area_growth}]
set l_area [expr {0.75 * $width * $height}]
puts [format "tile: scan netlist %.0f um2, at the end %.0f um2, %.1f%% of the L (target %.0f%%)" \
  $cell_area $final_area [expr {100.0 * $final_area / $l_area}] [expr {100.0 * $tile_target_utilization}]]
puts [format "tile: outline %.3f x %.3f um, notch %.3f x %.3f um at the lower left, L %.0f um2" \
  $width $height $notch_width $notch_height $l_area]

# Die and rows on the L, with the notch at the lower left and the spine below
set die [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height]
set m $tile_core_margin
set core [list [expr {$notch_width + $m}] $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$height - $m}] \
  $m [expr {$height - $m}] $m [expr {$notch_height + $m}] [expr {$notch_width + $m}] [expr {$notch_height + $m}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Ports by name, each bus by rising bit
set port_bits [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} { lassign [list $name 0] base bit }
  dict lappend port_bits $base [list $bit $name]
}
proc edge_ports {names} {
  global port_bits
  set ports {}
  foreach name $names {
    if {![dict exists $port_bits $name]} { error "no port matches $name" }
    foreach bit [lsort -integer -index 0 [dict get $port_bits $name]] { lappend ports [lindex $bit 1] }
  }
  return $ports
}

# Place a group on tracks along one edge, in rising coordinate, each pin inside the die and touching the edge
proc place_edge {ports layer direction edge start end} {
  set track_offset 0.012
  set track_pitch 0.048
  set depth 0.2
  set count [llength $ports]
  set step [expr {max(1, int(($end - $start) / ($count * $track_pitch))) * $track_pitch}]
  set first [expr {$track_offset + ceil(($start + ($end - $start - ($count - 1) * $step) / 2 - $track_offset) / $track_pitch) * $track_pitch}]
  set inside [expr {$edge + $depth / 2}]
  set along $first
  foreach port $ports {
    if {$direction eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $inside $along] -pin_size [list $depth 0.024]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $inside] -pin_size [list 0.024 $depth]
    }
    set along [expr {$along + $step}]
  }
  puts [format "tile: %d pins on %s at %.3f um pitch from %.3f to %.3f um" $count $layer $step $first [expr {$along - $step}]]
}
set layers [dict create {*}$tile_pin_layers]

# Read data on the notch's vertical inner edge, facing the SRAM's pins
place_edge [edge_ports $tile_pins(notch_vertical)] [dict get $layers notch_vertical] vertical $notch_width 1.0 [expr {$notch_height - 1.0}]

# Write data and control on the notch's horizontal inner edge
place_edge [edge_ports $tile_pins(notch_horizontal)] [dict get $layers notch_horizontal] horizontal $notch_height 1.0 [expr {$notch_width - 1.0}]

# Streams, time, configuration, status and test on the spine edge beside the notch
place_edge [edge_ports $tile_pins(spine)] [dict get $layers spine] horizontal 0 [expr {$notch_width + 1.0}] [expr {$width - 1.0}]

# Every port must have a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# Taps and end caps on every row of the L
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

tile_save 1_floorplan
