# Elbaite-TQ top clock tree

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl
source $::env(TOP_ROOT)/flow/top/clocks.tcl

read_views {SS FF}
read_db $build/5_place.odb
read_sdc $root/constraints/elbaite_tq.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# Estimate clock wires on the tree's own layer
set_wire_rc -clock -layer $clock_layer

# SRAMs off the tree
# The tree builder would put the SRAMs on the tiles' macro tree, which runs
# well ahead of the registers' subtrees, so their clock pins leave until the
# tree stands and then join a leaf of their own register subtree.
set srams [unhang_srams]

# Build the tree. The four group muxes and the fabric mux each root a
# subtree, and the builder balances the subtrees against each other, since
# every path between groups is functional. Leaf clusters are kept within
# 20 um and 10 registers: the builder's own choice of 50 um gave leaves of
# 32 registers up the 42 um notch strips, driven from one end, with 93.8 ps
# of clock slew at TT against the limit of 60 ps, and the diameter alone
# still gave clusters of up to 30 (100.5 ps on the c1 top).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]

# The builder keeps its buffers off the tiles' bounding boxes, notches and
# all: the notch registers' leaf buffers go into their regions
home_notch_leaves

# Legalize the tree's buffers first, so that the arrivals below count from
# where they stand, and buffer again the clock wires that legalizing
# stretched
legalize
repair_clock_nets -max_wire_length 60

# Bring the core registers within 40 ps of the latest at the slow corner,
# before the SRAMs take their copies of the leaf buffers
set ::clock_tree_built 1
puts "top: [compress_tree core_clk 40e-12 25e-12] tree branches delayed"
hang_srams $srams

# Balance the tiles against the top's registers
if {$tile_lib ne ""} {
    set internal [tile_internal_latency [string map {CORNER slow} $tile_lib]]
    puts [format "top: tile internal clock latency %.1f ps at the slow corner" [expr {1e12 * $internal}]]
    set steps [balance_tiles $internal $tile_clock_tolerance]
    puts "top: tile clocks balanced after $steps buffer steps"
}

# Port registers toward their clock's mean at both corners, since the port
# budgets count from it (shard 7's release port missed hold by 15.6 ps at
# FF on the c1 top, its leaf late at FF alone)
puts "top: [balance_port_registers 20e-12 40] port registers left off the mean"

# Legalize the tree's buffers with the macros out, the notch leaves in
# their regions again after the moves, and no register left on a trunk net
puts "top: [rehang_trunk_registers $clock_leaf_limit] registers moved from trunk nets to leaves"
home_notch_leaves
legalize

# Time the port budgets against the tree. The database takes its stage's
# name only once the report is written.
set ::clock_tree_built 1
estimate_parasitics -placement
# The SDC comes after the wire estimate, because its port budgets pick their
# reference register by the clock arrivals that the timer has when it is read
read_sdc $root/constraints/elbaite_tq.func.sdc
file delete $build/6_cts.odb
write_db $build/6_cts.unchecked.odb
clock_report $build/reports/6_cts_clock.rpt
report_clock_skew >> $build/reports/6_cts_clock.rpt
puts "top: clock tree built, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

file rename -force $build/6_cts.unchecked.odb $build/6_cts.odb
status [format "clock tree: WNS %.0f ps, hold %.0f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
