# Tile timing views

# The hand-off view of each corner serves both modes, and the top's case
# analysis on scan_mode chooses which clock reaches the tile's registers.
# The shift-mode views are the top flow's own, for its shift-mode repair.
set tile_corners [list $::env(TILE_VIEW_CORNER)]
set view_mode [expr {[info exists ::env(TILE_VIEW_MODE)] ? $::env(TILE_VIEW_MODE) : "both"}]
if {$view_mode ni {both shift}} { error "unknown view mode $view_mode" }
set view_name [expr {$view_mode eq "both" ? "tq_shard" : "tq_shard_shift"}]
set view_sdc [expr {$view_mode eq "both" ? "constraints/tq_shard.views.sdc" : "constraints/tq_shard.shift_views.sdc"}]

# Open the routed tile with its clocks propagated
source flow/tile/setup.tcl
tile_open $tile_build/final/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Extract the routed wires. The technology LEF gives the cuts no
# resistance, so they take the platform's own via figures (setRC.tcl, in
# kilohms; V9 as V8, which it leaves out) before extraction.
foreach {layer kilohms} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3 V9 6.3e-3} {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $tile_build/views
set spef $tile_build/views/${view_name}_$tile_corners.spef
write_spef $spef
# extract_parasitics alone leaves the timer on placement estimates: the
# view must be written from the extracted wires, so they are read back
read_spef $spef
if {$tile_corners eq "typical" && $view_mode eq "both"} {
  file copy -force $spef $tile_build/views/tq_shard.spef
}
file delete $spef
report_clock_latency -digits 1

# Write the Liberty view of this corner alone, because with several corners
# loaded every view takes the slow corner's clock-to-output
set corner $tile_corners
set view $tile_build/views/${view_name}_$corner.lib
write_timing_model -library_name ${view_name}_$corner $view

# Check that the hand-off view serves both modes. A case analysis in its
# constraints would drop one clock's arcs without any warning.
if {$view_mode eq "both"} {
  set related {}
  set stream [open $view]
  while {[gets $stream line] >= 0} {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} { dict set related $pin {} }
    if {[regexp {related_pin : "([^"]+)"} $line -> clock]} { dict lappend related $pin $clock }
    if {[regexp {timing_type : (m..)_clock_tree_path} $line -> side]} { dict lappend related $pin $side }
  }
  close $stream
  set missing {}
  set data_pins 0
  dict for {pin clocks} $related {
    if {$pin in {VDD VSS scan_mode scan_en}} continue
    if {$pin in {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}} {
      if {"min" ni $clocks || "max" ni $clocks} { lappend missing "$pin (no clock tree path)" }
      continue
    }
    incr data_pins
    if {"clk" ni $clocks || ![llength [lsearch -all -inline $clocks scan_clk*]]} {
      lappend missing "$pin ([join [lsort -unique $clocks] {, }])"
    }
  }
  foreach pin {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    if {![dict exists $related $pin]} { lappend missing "$pin (absent)" }
  }
  # Delete a failed view, so that make does not take it as built
  if {[llength $missing]} {
    file delete $view
    error "tile: $view lacks one mode's arcs at [llength $missing] pins: [join [lrange $missing 0 9] {; }]"
  }
  puts "tile: $view times $data_pins data pins against core_clk and a shift clock"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "tile: wrote $view"
