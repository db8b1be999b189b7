# Tile clock tree report

# Write the insertion delay of each shift-phase subtree at every corner, and
# the spread between subtrees, which the band-edge hold paths see. The
# arrivals are the mean of early and late, as the port budgets take them.
proc tile_clock_report {report} {
  set block [ord::get_db_block]
  file mkdir [file dirname $report]
  set stream [open $report w]
  dict for {clock pins} [::clock_arrival::latencies] {
    set arrivals {}
    dict for {pin corners} $pins {
      set phase [scan_flop_phase [sta::sta_to_db_inst [$pin instance]]]
      dict for {corner seconds} $corners { dict lappend arrivals [list $corner $phase] $seconds }
    }
    set means {}
    foreach key [lsort [dict keys $arrivals]] {
      lassign $key corner phase
      set times [lsort -real [dict get $arrivals $key]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict lappend means $corner $mean
      puts $stream [format "%s corner %-8s phase %s  %5d sinks  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
        $clock $corner $phase [llength $times] [expr {1e12 * [lindex $times 0]}] [expr {1e12 * $mean}] \
        [expr {1e12 * [lindex $times end]}] [expr {1e12 * ([lindex $times end] - [lindex $times 0])}]]
    }
    dict for {corner values} $means {
      puts $stream [format "%s corner %-8s spread of the phase means %5.1f ps" $clock $corner \
        [expr {1e12 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]]
    }
  }
  close $stream
  puts "tile: wrote $report"
}
