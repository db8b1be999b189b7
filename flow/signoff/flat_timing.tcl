# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set flat_passed 0
set flat_failed 0

proc flat_say {text} {
  puts "flat: $text"
  flush stdout
}

proc flat_judge {item passed figure} {
  global flat_passed flat_failed
  if {$passed} { incr flat_passed } else { incr flat_failed }
  flat_say "[expr {$passed ? "PASS" : "FAIL"}] $item: $figure"
}

proc flat_ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Netlist and parasitics of one level: an override, else signoff's own, else the flow's views.
# FLAT_TOP_BUILD and FLAT_TOP_SIGNOFF point the top at other folders.
proc flat_sources {level design tag} {
  global build
  if {[info exists ::env(FLAT_${level}_NETLIST)]} {
    return [list $::env(FLAT_${level}_NETLIST) $::env(FLAT_${level}_SPEF)]
  }
  set folder [expr {[info exists ::env(FLAT_${level}_BUILD)] ? $::env(FLAT_${level}_BUILD) : "$build/$design"}]
  set signoff [expr {[info exists ::env(FLAT_${level}_SIGNOFF)] ? $::env(FLAT_${level}_SIGNOFF) : "$build/signoff/$design"}]
  if {[file exists $signoff/layout/final.v]} {
    return [list $signoff/layout/final.v $signoff/parasitics/$tag.spef]
  }
  return [list $folder/views/$design.v $folder/views/$design.spef]
}

proc flat_require {path} {
  if {![file isfile $path]} { error "$path is missing" }
  return $path
}

proc flat_run {} {
  global mode corner reports platform
  set tag [dict get {slow SS fast FF} $corner]
  flat_say "$mode mode at the $corner corner ($tag)"

  # Libraries, by the platform's own file dates, because SIMPLE_RVT_FF has a second, newer file
  set lib_dir $platform/lib/NLDM
  flat_say "reading the $tag libraries from $lib_dir"
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib*]
      if {[llength $lib] != 1} { error "no single $group $flavour $tag library in $lib_dir" }
      read_liberty [lindex $lib 0]
    }
  }
  read_liberty [flat_require $lib_dir/fakeram7_64x256.lib]

  # Netlists: the tile once as a module, then the top with its eight copies
  lassign [flat_sources TILE tq_shard $tag] tile_netlist tile_spef
  lassign [flat_sources TOP elbaite_tq $tag] top_netlist top_spef
  flat_say "tile netlist $tile_netlist, parasitics $tile_spef"
  flat_say "top netlist $top_netlist, parasitics $top_spef"
  read_verilog [flat_require $tile_netlist]
  read_verilog [flat_require $top_netlist]
  link_design elbaite_tq
  set tiles [get_cells -filter "ref_name == tq_shard" *]
  if {[llength $tiles] != 8} { error "the top holds [llength $tiles] tq_shard instances, not 8" }
  set instances [llength [get_cells -hierarchical *]]
  flat_say "linked elbaite_tq, [llength $tiles] tiles, $instances instances in all"

  # Parasitics of the top and of each tile copy
  flat_say "reading parasitics"
  set estimated {}
  if {$top_spef eq "none"} {
    lappend estimated "top"
  } else {
    read_spef [flat_require $top_spef]
  }
  if {$tile_spef eq "none"} {
    lappend estimated "tiles"
  } else {
    flat_require $tile_spef
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  }
  if {[llength $estimated]} {
    flat_judge "parasitics $mode $tag" 0 "none read for the [join $estimated { and }], so their wires count as zero"
  } else {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set listed [regexp -all -inline -line {^Found \d+ (?:unannotated|partially unannotated) drivers\.$} $text]
    if {[llength $listed] != 2} { error "unexpected annotation report: [string range $text 0 200]" }

    # Leave out drivers without a load, such as the tree's dummy loads and unused inputs
    set section ""
    set missing {}
    set partial {}
    foreach line [split $text \n] {
      if {[regexp {^Found \d+ unannotated} $line]} { set section missing; continue }
      if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
      if {![regexp {^ (\S+)$} $line -> name]} continue
      if {$section eq "partial"} { lappend partial $name; continue }
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - [llength $pin] : 1}]
      if {$loads > 0} { lappend missing $name }
    }
    set example [lindex [concat $missing $partial] 0]
    flat_judge "parasitics $mode $tag" [expr {![llength $missing] && ![llength $partial]}] \
      "top and [llength $tiles] tile copies read, [llength $missing] loaded drivers unannotated, [llength $partial] partially[expr {$example eq "" ? "" : ", as $example"}]"
  }

  # Constraints, with the port budgets measured on the propagated clocks once the tree is built
  set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
  if {!$ideal} { set ::clock_tree_built 1 }
  read_sdc [flat_require constraints/elbaite_tq.$mode.sdc]
  if {!$ideal} { set_propagated_clock [all_clocks] }
  flat_judge "clocks $mode $tag" [expr {!$ideal}] [expr {$ideal ? "ideal, as for a netlist without its tree" : "propagated"}]

  # Slack over the whole design. Setup binds at the slow corner, hold at both.
  file mkdir $reports
  set report $reports/$mode.$corner.rpt
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set figure "WNS [flat_ps $worst] ps, TNS [flat_ps $total] ps, [sta::endpoint_violation_count $side] endpoints failing"
    if {$check eq "setup" && $corner eq "fast"} {
      flat_say "$check $mode $tag: $figure (not judged at the fast corner)"
    } else {
      flat_judge "$check $mode $tag" [expr {$worst >= 0}] $figure
    }
  }

  # Paths across the tile boundary. A search through every tile pin
  # (find_timing_paths -through) ended in functional mode but had not
  # ended after 40 minutes in shift mode, so the worst path of each
  # endpoint within the window below is read instead, and a path counts as
  # crossing when two pins next to each other on it lie in different tiles
  # or one in a tile and one outside. A crossing path that is not its
  # endpoint's worst is not seen, but that endpoint's worst path is judged
  # with the whole design above.
  set window 50
  set tile_names [lmap tile $tiles { get_full_name $tile }]
  proc flat_home {name tile_names} {
    foreach tile $tile_names {
      if {[string first "$tile/" $name] == 0} { return $tile }
    }
    return ""
  }
  set crossing_ends {}
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -slack_max $window]
    set read [llength $ends]
    set crossing {}
    foreach path_end $ends {
      # The path's pins run from its end back to the launching clock's
      # source: the clock's own pins are left out
      set names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
      set start [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
      if {$start >= 0} { set names [lrange $names 0 $start] }
      set homes [lmap name $names { flat_home $name $tile_names }]
      set crosses 0
      for {set i 1} {$i < [llength $homes]} {incr i} {
        if {[lindex $homes $i] ne [lindex $homes [expr {$i - 1}]]} { set crosses 1; break }
      }
      if {$crosses} { lappend crossing [list [get_property $path_end slack] $path_end] }
    }
    set crossing [lsort -real -index 0 $crossing]
    if {![llength $crossing]} {
      set figure "no endpoint within $window ps has a worst path across a tile pin ($read endpoints read)"
      set slack $window
    } else {
      lassign [lindex $crossing 0] slack worst
      set figure "worst [format %.1f $slack] ps, [get_full_name [get_property $worst startpoint]] to\
        [get_full_name [get_property $worst endpoint]], [llength $crossing] of $read endpoints within $window ps cross"
      dict lappend crossing_ends $side {*}[lmap pair [lrange $crossing 0 4] { get_full_name [get_property [lindex $pair 1] endpoint] }]
    }
    if {$check eq "setup" && $corner eq "fast"} {
      flat_say "boundary $check $mode $tag: $figure (not judged at the fast corner)"
    } else {
      flat_judge "boundary $check $mode $tag" [expr {$slack >= 0}] $figure
    }
    foreach pair [lrange $crossing 1 4] {
      set path_end [lindex $pair 1]
      flat_say "  next [format %.1f [get_property $path_end slack]] ps, [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
    }
  }

  # Write the worst paths for reading, and the worst crossing paths by their endpoints
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 1 >> $report
  dict for {side names} $crossing_ends {
    foreach name $names {
      report_checks -to [get_pins $name] -path_delay $side -format full_clock_expanded \
        -fields {fanout cap slew input_pins} -digits 1 >> $report
    }
  }
  flat_say "wrote $report"
}

# A session that can't finish fails
if {[catch flat_run message]} {
  flat_judge "run $mode $corner" 0 "could not run: [lindex [split $message \n] 0]"
}
flat_say "$flat_passed passed, $flat_failed failed"
exit [expr {$flat_failed || !$flat_passed}]
