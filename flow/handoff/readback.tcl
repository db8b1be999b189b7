# Read-back of a LEF abstract or a Liberty view against the port list

set kind $::env(HANDOFF_KIND)
set view $::env(HANDOFF_VIEW)
set design elbaite_tq
set failed 0

proc say {text} {
  puts "readback: $text"
  flush stdout
}

# Read the port list written from the netlist
proc expected_ports {path} {
  set stream [open $path]
  gets $stream header
  if {$header ne "port\tdirection"} { error "$path has no port list header" }
  set ports {}
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name direction
    if {$direction ni {input output}} { error "unreadable line in $path: $line" }
    dict set ports $name $direction
  }
  close $stream
  if {![dict size $ports]} { error "$path lists no port" }
  return $ports
}

# Each pin of the view as {name direction}
proc lef_pins {view} {
  global design
  read_lef $::env(HANDOFF_TECH_LEF)
  read_lef $view
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { error "$view has no macro $design" }
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} { incr shapes }
        }
      }
      lappend supplies "[$mterm getName] ([$mterm getSigType], $shapes shapes on M9)"
      if {!$shapes} { error "supply pin [$mterm getName] has no shape on M9" }
      continue
    }
    lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
  }
  say "$design is [format %.3f [expr {[$master getWidth] / 1000.0}]] x [format %.3f [expr {[$master getHeight] / 1000.0}]] um, supplies [join $supplies {, }]"
  if {[llength $supplies] != 2} { error "$view has [llength $supplies] supply pins, not VDD and VSS" }
  return $pins
}

proc liberty_pins {view} {
  global design
  read_liberty $view
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} { error "$view holds [llength $cells] cells named $design" }
  set pins {}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} { lappend bits [$members next] }
      $members finish
    }
    foreach bit $bits { lappend pins [list [get_name $bit] [get_property $bit direction]] }
  }
  $ports finish

  # write_timing_model writes the supply nets as plain input pins
  set supplies [lsearch -all -inline -index 0 -regexp $pins {^(VDD|VSS)$}]
  if {[llength $supplies] != 2} { error "$view has [llength $supplies] of the supply pins VDD and VSS" }
  say "$design in [file tail $view], supplies VDD and VSS as plain input pins"
  return [lsearch -all -inline -not -index 0 -regexp $pins {^(VDD|VSS)$}]
}

proc judge {item passed figure} {
  global failed
  if {!$passed} { incr failed }
  say "[expr {$passed ? "PASS" : "FAIL"}] $item: $figure"
}

if {[catch {
  set expected [expected_ports $::env(HANDOFF_PORTS)]
  if {![file isfile $view]} { error "$view is missing" }
  set pins [dict get {lef lef_pins liberty liberty_pins} $kind]
  set found {}
  foreach pin [$pins $view] {
    lassign $pin name direction
    if {[dict exists $found $name]} { error "$view lists pin $name twice" }
    dict set found $name $direction
  }

  # Compare both ways
  set missing {}
  set turned {}
  foreach {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name ([dict get $found $name], netlist $direction)"
    }
  }
  set extra [lmap name [dict keys $found] { if {[dict exists $expected $name]} continue; set name }]
  judge "[file tail $view] ports" [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $found] of [dict size $expected] netlist ports, [llength $missing] missing[expr {[llength $missing] ? " ([lindex $missing 0])" : ""}], [llength $extra] extra[expr {[llength $extra] ? " ([lindex $extra 0])" : ""}]"
  judge "[file tail $view] directions" [expr {![llength $turned]}] \
    "[llength $turned] ports with another direction[expr {[llength $turned] ? " ([lindex $turned 0])" : ""}]"
} message]} {
  judge "[file tail $view]" 0 "could not be read: [lindex [split $message \n] 0]"
}
exit [expr {$failed ? 1 : 0}]
