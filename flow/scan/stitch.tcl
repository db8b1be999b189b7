# Scan chain stitching

# Port behind a net, through buffers and inverters, or nothing
proc scan_net_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Shift phase of a flop: the scan clock port behind the mux that clocks it.
# Buffers and inverters on either side of the mux are passed through.
proc scan_flop_phase {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    foreach iterm $inputs {
      if {[regexp {^scan_clk(\d)$} [scan_net_port [$iterm getNet]] -> phase]} { return $phase }
    }
    return ""
  }
  return ""
}

# Centre of an instance in microns
proc scan_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one strip of flops as a U: up its left half, down its right half, so
# that both ends of the chain lie at the strip's foot, next to the scan pins
proc scan_order_strip {flops} {
  set by_x [lsort -real -index 1 [lmap flop $flops { list $flop {*}[scan_centre $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

# Net on a flop's output, made if the output is unused
proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the cells that only drive it and,
# behind them, every net and cell left without a load
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} { set used 1 }
    }
    if {$used} continue
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  foreach input [lsort -unique $inputs] { scan_remove_dead $input }
}

# Move a port onto a net, and remove what drove its old net, which the RTL
# tied low (a tie cell, and any buffer that synthesis put behind it)
proc scan_drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || $old eq $net} return
  set name [$old getName]
  scan_remove_dead $old

  # A net that still has loads keeps its constant, under a name of its own,
  # because a netlist writer would join it to the port of the same name
  set left [[ord::get_db_block] findNet $name]
  if {$left ne "NULL"} { $left rename "[string map {[ _ ] {}} $name]_tie" }
}

# Stitch the scan flops of the block into placement-ordered chains, each
# inside one shift phase, and write the chain definitions.
#   counts      chains in each of the four phases
#   first_port  index of the first chain's scan_in and scan_out ports
#   avoid_end   instance patterns that must not end a chain (synchronizer first stages)
#   blocks      hardened block master and its chain file, for the entries that pass through it
proc scan_stitch {design counts first_port json {avoid_end {}} {blocks {}}} {
  set block [ord::get_db_block]

  # Group the scan flops by phase
  array set members {0 {} 1 {} 2 {} 3 {}}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set phase [scan_flop_phase $inst]
    if {$phase eq ""} { error "[$inst getName] is clocked by no shift-clock mux" }
    lappend members($phase) $inst
  }

  # Cut each phase into strips of equal count across x, each strip one chain
  set chains {}
  foreach phase {0 1 2 3} {
    set count [lindex $counts $phase]
    set flops [lsort -real -index 1 [lmap flop $members($phase) { list $flop {*}[scan_centre $flop] }]]
    set total [llength $flops]
    if {$total < $count} { error "phase $phase has $total flops for $count chains" }
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      set ordered [scan_order_strip [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]]

      # End the chain on a flop that no synchronizer's first stage is
      set end [expr {[llength $ordered] - 1}]
      while {$end > 0} {
        set name [[lindex $ordered $end] getName]
        set banned 0
        foreach pattern $avoid_end { if {[string match $pattern $name]} { set banned 1 } }
        if {!$banned} break
        incr end -1
      }
      if {$end < [llength $ordered] - 1} {
        set tail [lindex $ordered $end]
        set ordered [concat [lreplace $ordered $end $end] [list $tail]]
      }
      lappend chains [list $phase $ordered]
    }
  }

  # Give the chains their ports from left to right by the x of their foot
  set chains [lsort -real -index 2 [lmap chain $chains {
    list {*}$chain [lindex [scan_centre [lindex [lindex $chain 1] 0]] 0]
  }]]
  set ports {}
  for {set index $first_port} {$index < $first_port + [llength $chains]} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} { error "no port scan_in\[$index\]" }
    lappend ports [list $index [ord::dbu_to_microns [lindex [$bterm getFirstPinLocation] 1]]]
  }
  set ports [lsort -real -index 1 $ports]

  # Connect each chain, first flop to scan_in, each later flop to the one before it, and the last to scan_out
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net ne "NULL"} { $tie_net setDoNotTouch 0 }
  set entries {}
  foreach chain $chains port $ports {
    lassign $chain phase flops
    set index [lindex $port 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} { error "no port scan_out\[$index\]" }
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $source
    }
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $source
      set source [scan_output_net $flop]
    }
    scan_drive_port $scan_out $source
    lappend entries [dict create index $index scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
      phase $phase clock scan_clk$phase length [llength $flops] flops [lmap flop $flops { $flop getName }]]
    puts [format "scan: chain %d, phase %d, %d flops" $index $phase [llength $flops]]
  }

  # Remove the tie that held the scan inputs until now
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { error "[[$iterm getInst] getName] still takes its scan input from the tie" }
    }
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }

  # Add the chains that pass through each hardened block
  foreach {master chain_file} $blocks {
    set stream [open $chain_file]
    set text [read $stream]
    close $stream
    set lengths [dict create]
    foreach {-> index length} [regexp -all -inline {"index": (\d+),[^\}]*?"length": (\d+)} $text] {
      dict set lengths $index $length
    }
    if {![dict size $lengths]} { error "$chain_file holds no chain" }
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]] {
      dict for {inner_index length} $lengths {
        set in_net [[$inst findITerm "scan_in\[$inner_index\]"] getNet]
        set out_net [[$inst findITerm "scan_out\[$inner_index\]"] getNet]
        set in_port [scan_net_port $in_net]
        set out_bterms [expr {$out_net eq "NULL" ? {} : [$out_net getBTerms]}]
        if {$in_port eq "" || ![llength $out_bterms]} { error "chain $inner_index of [$inst getName] reaches no port" }
        regexp {\[(\d+)\]} $in_port -> index
        lappend entries [dict create index $index scan_in $in_port scan_out [[lindex $out_bterms 0] getName] \
          block [$inst getName] block_chain $inner_index length $length]
      }
    }
  }

  # Write the chain definitions
  set entries [lsort -integer -command {apply {{a b} { expr {[dict get $a index] - [dict get $b index]} }}} $entries]
  file mkdir [file dirname $json]
  set stream [open $json w]
  puts $stream "\{\"design\": \"$design\", \"chains\": \["
  set separator ""
  foreach entry $entries {
    set fields {}
    dict for {key value} $entry {
      if {$key eq "flops"} {
        lappend fields "\"flops\": \[[join [lmap name $value { format {"%s"} [string map {\\ \\\\ \" \\\"} $name] }] {, }]\]"
      } elseif {[string is integer -strict $value]} {
        lappend fields "\"$key\": $value"
      } else {
        lappend fields "\"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
      }
    }
    puts -nonewline $stream "$separator\{[join $fields {, }]\}"
    set separator ",\n"
  }
  puts $stream "\]\}"
  close $stream
  puts "scan: wrote [llength $entries] chain definitions to $json"
  return $entries
}
