# Read-back of a SPEF with its netlist

set design $::env(HANDOFF_DESIGN)
set spef $::env(HANDOFF_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set failed 0

proc say {text} {
  puts "readback: $text"
  flush stdout
}

proc require {path} {
  if {![file isfile $path]} { error "$path is missing" }
  return $path
}

proc judge {item passed figure} {
  global failed
  if {!$passed} { incr failed }
  say "[expr {$passed ? "PASS" : "FAIL"}] $item: $figure"
}

proc check {} {
  global design spef platform

  # Read the typical libraries, and the tile and SRAM views at the top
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
    read_liberty [require $lib_dir/fakeram7_64x256.lib]
    read_liberty [require $::env(HANDOFF_TILE_LIB)]
  }

  # Link the netlist and read the wires
  read_verilog [require $::env(HANDOFF_NETLIST)]
  link_design $design
  set nets [llength [get_nets *]]
  require $spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # List the drivers without wires, leaving out those with no load (the
  # tree's dummy loads and unused inputs), which extraction has nothing for
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[llength [regexp -all -inline -line {^Found \d+ (?:unannotated|partially unannotated) drivers\.$} $text]] != 2} {
    error "unexpected annotation report: [string range $text 0 200]"
  }
  set section ""
  set missing {}
  set partial {}
  set unloaded 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section missing; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partial"} { lappend partial $name; continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} { incr unloaded; continue }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - [llength $pin] : 1}]
    if {$loads > 0} { lappend missing $name } else { incr unloaded }
  }
  set example [lindex [concat $missing $partial] 0]
  judge "[file tail $spef] with $design" [expr {![llength $missing] && ![llength $partial]}] \
    "$nets nets, [llength $missing] loaded drivers unannotated, [llength $partial] partially, $unloaded without a load[expr {$example eq "" ? "" : ", as $example"}]"
}

if {[catch check message]} {
  judge "[file tail $spef] with $design" 0 "could not be read: [lindex [split $message \n] 0]"
}
exit [expr {$failed ? 1 : 0}]
