# Elbaite-TQ top scan chains

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/phases.tcl
source $::env(TOP_ROOT)/flow/scan/stitch.tcl

read_views SS
read_db $build/5_1_global.odb
read_sdc $root/constraints/elbaite_tq.shift.sdc

# Take each flop's phase from the timer. The fabric mux and group 2's mux
# take scan_clk2 through an AND gate, which the stitcher's own trace from
# the clock pin does not pass.
set ::phase_of [shift_phases]
proc scan_flop_phase {flop} {
    set name [$flop getName]
    expr {[dict exists $::phase_of $name] ? [dict get $::phase_of $name] : ""}
}

# Stitch the top's own chains on the global placement, each inside one
# phase. The tile chains are added to the definitions with the views.
set counts [lrepeat 4 $chains_per_phase]
set entries [scan_stitch elbaite_tq $counts $top_first_chain $build/reports/5_2_own_chains.json $sync_first_stages]

# Check the chain lengths against each other
set lengths [lmap entry $entries { dict get $entry length }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "top: %d chains of %d to %d flops, shortest %.1f%% of the longest" [llength $entries] $shortest $longest \
    [expr {100.0 * $shortest / $longest}]]
if {[llength $entries] != $top_chains} { error "stitched [llength $entries] chains, not $top_chains" }
if {$longest > $chain_limit} { error "a chain holds $longest flops, more than $chain_limit" }
foreach entry $entries {
    set last [lindex [dict get $entry flops] end]
    foreach pattern $sync_first_stages {
        if {[string match $pattern $last]} { error "chain [dict get $entry index] ends on the synchronizer stage $last" }
    }
}

write_db $build/5_2_stitch.odb
status [format "stitch: %d own chains of %d to %d flops" [llength $entries] $shortest $longest]
