# Top timing view of one corner and one mode

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set target $::env(HANDOFF_LIB)
set work $::env(HANDOFF_WORK)

proc say {text} {
  puts "handoff: $text"
  flush stdout
}

proc require {path} {
  if {![file isfile $path]} { error "$path is missing" }
  return $path
}

set tag [dict get {slow SS fast FF typical TT} $corner]
set view_name [expr {$mode eq "func" ? "elbaite_tq_$corner" : "elbaite_tq_shift_$corner"}]
say "$view_name: $mode mode at $tag"

# Read the corner's cell libraries, the SRAM and the tile view
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib*]
    if {[llength $lib] != 1} { error "no single $group $flavour $tag library in $lib_dir" }
    read_liberty [lindex $lib 0]
  }
}
read_liberty [require $lib_dir/fakeram7_64x256.lib]
read_liberty [require $::env(HANDOFF_TILE_LIB)]
say "tile view $::env(HANDOFF_TILE_LIB)"

# Load the routed top and its extracted wires
read_db [require $::env(HANDOFF_DB)]
set spef [require $::env(HANDOFF_SPEF)]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
say "read [[ord::get_db_block] getName] and $spef"

# Drop the input drivers from the mode's constraints. The model would count
# a driving cell into every input arc, and the chip's own drivers replace it.
set source [require $::env(HANDOFF_SDC)]
set stream [open $source]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[string match *set_driving_cell* [join $kept \n]]} { error "$source sets a driving cell in a form this script can't drop" }
file mkdir $work
set views_sdc $work/$view_name.sdc
set stream [open $views_sdc w]
puts $stream [join $kept \n]
close $stream
say "dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines of $source"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Record the early and late arrival at each clock's reference register, for the ports-only SDC
set latencies [open $work/$view_name.latency.tsv w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} { error "$clock reaches no register" }
  set pin [lindex $words end]
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set early [format %.1f [expr {[get_property $pin arrival_min_rise] - $edge}]]
  set late [format %.1f [expr {[get_property $pin arrival_max_rise] - $edge}]]
  puts $latencies "$clock\t$early\t$late\t[get_full_name $pin]"
  say "$clock reaches its reference register [get_full_name $pin] at $early to $late ps"
}
close $latencies

# Print the session's slack, which counts no input driver and is no sign-off figure
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
file delete $target
write_timing_model -library_name $view_name -cell_name elbaite_tq $target
require $target
say "wrote $target"
