# Toggle rates of an activity file

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set activity $::env(HANDOFF_ACTIVITY)
set platform $::env(FLOW_HOME)/platforms/asap7
set target $::env(HANDOFF_TOGGLES)

proc say {text} {
  puts "toggles: $text"
  flush stdout
}

proc require {path} {
  if {![file isfile $path]} { error "$path is missing" }
  return $path
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc run {} {
  global design mode activity platform target

  # Read the typical libraries and the netlist
  suppress_msg 1212
  set lib_dir $platform/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_${date}.lib*]
      if {[llength $lib] != 1} { error "no single $group $flavour TT library in $lib_dir" }
      read_liberty [lindex $lib 0]
    }
  }
  if {$design eq "elbaite_tq"} {
    read_liberty [require $::env(HANDOFF_SRAM_POWER_LIB)]
    read_liberty [require $::env(HANDOFF_TILE_POWER_LIB)]
  }
  read_verilog [require $::env(HANDOFF_NETLIST)]
  link_design $design

  # Annotate the workload or the shift window
  if {$mode eq "func"} {
    namespace eval ::so {}
    source [require $activity]
  } else {
    read_sdc [require $::env(HANDOFF_SDC)]
    read_vcd -scope shift_tb/dut [require $activity]
  }
  say "$design $mode mode: activity from $activity"

  # Sort the annotated pins into clock pins, register outputs and the rest
  set clock_pins [all_registers -edge_triggered -clock_pins]
  set register_outputs [all_registers -edge_triggered -output_pins]
  set marked {}
  foreach pin $clock_pins { dict set marked [get_full_name $pin] clock }
  foreach pin $register_outputs { dict set marked [get_full_name $pin] register }
  set rates {clock {} register {} other {}}
  set pins 0
  set annotated 0
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      lassign [get_property $pin activity] density duty origin
      if {$origin ni {user vcd clock} || [regexp -nocase {nan|inf} $density]} continue
      incr annotated
      set name [get_full_name $pin]
      set class [expr {[dict exists $marked $name] ? [dict get $marked $name] : "other"}]
      dict lappend rates $class $density
    }
  }
  if {!$pins} { error "the netlist has no connected pin" }
  set share [expr {100.0 * $annotated / $pins}]
  if {$share < 95.0} { error [format "only %.1f%% of %d pins have activity" $share $pins] }
  if {![llength [dict get $rates clock]]} { error "no register clock pin has activity" }

  # Count toggles per cycle of the fastest register clock
  set clock_rate [tcl::mathfunc::max {*}[dict get $rates clock]]
  set period_ns [expr {2e9 / $clock_rate}]
  set per_cycle [lmap density [dict get $rates register] { expr {$density / $clock_rate * 2.0} }]
  set moved [llength [lmap rate $per_cycle { if {$rate <= 0} continue; set rate }]]
  set peak [expr {[llength $per_cycle] ? [tcl::mathfunc::max {*}$per_cycle] : 0.0}]
  set others [lmap density [dict get $rates other] { expr {$density / $clock_rate * 2.0} }]
  set stream [open $target w]
  puts $stream "design\tmode\tclock_ns\tpins\tannotated_pct\tregisters\tregister_toggle\tregister_toggle_max\tregisters_moved_pct\tother_toggle"
  puts $stream [join [list $design $mode [format %.3f $period_ns] $pins [format %.1f $share] [llength $per_cycle] \
    [format %.3f [mean $per_cycle]] [format %.3f $peak] [format %.1f [expr {100.0 * $moved / max(1, [llength $per_cycle])}]] \
    [format %.3f [mean $others]]] \t]
  close $stream
  say [format "%.1f%% of %d pins annotated, fastest register clock %.3f ns" $share $pins $period_ns]
  say [format "%d register outputs toggle %.3f times a cycle on average and %.3f at most, %.1f%% of them toggle at all" \
    [llength $per_cycle] [mean $per_cycle] $peak [expr {100.0 * $moved / max(1, [llength $per_cycle])}]]
  say [format "other pins toggle %.3f times a cycle on average" [mean $others]]
  say "wrote $target"
}

if {[catch run message]} {
  say "FAIL $design $mode: [lindex [split $message \n] 0]"
  exit 1
}
