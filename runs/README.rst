Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates on cells and nets and 35 ps of setup
uncertainty. A dash marks a figure that the stage does not have yet. The
commit is the one whose sources the run read.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - commit
     - record
   * - tile synthesis, depth 48
     - tq_shard
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 38,136 cells, 4,788 um2
     - edb044e
     - tile_synth.rst
   * - tile synthesis, depth 32
     - tq_shard
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 29,997 cells, 3,786 um2
     - edb044e, depth changed in a copy
     - tile_synth.rst
   * - tile placement
     - tq_shard
     - detailed placement, ideal clocks
     - +9.3
     - 0
     - +11 (SS)
     - -
     - -
     - 5,179 um2, 48.8% of the L
     - edb044e
     - tile_place.rst
   * - top synthesis, tile as a black box
     - elbaite_tq
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 31,842 own cells, 4,391 um2
     - edb044e
     - top_floorplan.rst
   * - top floorplan and grid, early IR
     - elbaite_tq
     - power grid
     - -
     - -
     - -
     - -
     - -
     - die 326.5 x 257.0 um
     - edb044e
     - top_floorplan.rst
   * - peak workload, reference model
     - shard model
     - cycle model
     - -
     - -
     - -
     - -
     - -
     - 995.4 inserts per 1,000 cycles
     - d31839b
     - throughput.rst
   * - peak workload, RTL bench
     - elbaite_tq
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - 991 inserts per 1,000 cycles
     - edb044e
     - throughput.rst
   * - top placement, planned tile abstract
     - elbaite_tq
     - detailed placement, ideal clocks
     - -1,150
     - -
     - +22 (SS)
     - -
     - -
     - 31,836 instances
     - edb044e
     - top_floorplan.rst
   * - tile first layout, 15% growth
     - tq_shard
     - global routing (stopped)
     - +0.9
     - 0
     - +0.3
     - 0
     - -
     - 5,456 um2, 51% of a 10,716 um2 L
     - 3309190
     - tile_layout.rst
   * - tile second layout, 95.04 x 133.92 um
     - tq_shard
     - GDS, whole sign-off (FAIL)
     - +9.3
     - 0
     - -4.7 (SS)
     - 0
     - 75 (V1.S.3)
     - 5,449 um2, 57.1% of the L
     - 3309190
     - tile_layout.rst
   * - tile third layout, grid M2 rails, M5 2.7 um, M6 5.4 um
     - tq_shard
     - detailed routing, sign-off layout and timing checks
     - -53.0
     - -744
     - +1.7 (FF)
     - 0
     - 0
     - IR 0.19%
     - 3fe9261
     - tile_layout.rst
   * - top placement, routed tile's views
     - elbaite_tq
     - detailed placement, ideal clocks
     - -619
     - -
     - -
     - -
     - -
     - 33,424 instances, die 386.6 x 300.8 um
     - 0d2adc9
     - top_layout.rst
   * - top clock tree and repair
     - elbaite_tq
     - repair after the tree
     - -64
     - -4,879
     - -3.6 (func), +0.1 (shift)
     - -
     - -
     - 2,985 and 128 hold buffers
     - 0d2adc9
     - top_layout.rst
   * - top global routing, pins at the spine ends
     - elbaite_tq
     - global routing, stopped in repair
     - -96 (before repair)
     - -
     - -38
     - 5,159
     - -
     - -
     - 0d2adc9
     - top_layout.rst
   * - tile fourth layout, 60 ps setup margin at global routing
     - tq_shard
     - detailed routing, sign-off layout and timing checks
     - -11.1
     - -11.9
     - +1.7 (FF)
     - 0
     - 0
     - 5,461 um2, IR 0.19%
     - 0d2adc9
     - tile_layout.rst
   * - tile fifth layout, current RTL, SLVT swap stage
     - tq_shard
     - GDS, whole sign-off (FAIL)
     - +21.6
     - 0
     - -4.5 (FF)
     - 0
     - 12,229 (patches lost)
     - 5,368 um2, 56.2% of the L
     - b3eac4d
     - tile_layout.rst
   * - tile sixth layout, ECO margins in ps, patches kept
     - tq_shard
     - GDS, views, whole sign-off
     - +6.5
     - 0
     - +8.2 (SS)
     - 0
     - 0
     - 5,454 um2, 57.1% of the L, 15.50 mW, IR 0.19%
     - c82c6c2
     - tile_layout.rst
   * - top on the signed-off tile views, notch inverters in their regions, tree compressed (b2)
     - elbaite_tq
     - global route
     - -0.6
     - -1
     - -10.3
     - 0
     - -
     - 593,192 um of wire
     - d7eb351
     - top_layout.rst
   * - top routed, ECO stages, first whole sign-off (FAIL)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - slack check passed
     - -
     - slack check passed
     - 0
     - see top_layout.rst
     - 93,711 instances
     - 40177fb
     - top_layout.rst
   * - top on tile views from extracted wires, notch taps, shift clocks balanced, whole sign-off (FAIL, 22 passed) (c1)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - +2.2
     - 0
     - -15.6 (FF)
     - 0
     - 0 router markers after the ECO; drc passed
     - 98,736 instances, 165.5 mW
     - 7f884ac
     - top_layout.rst
   * - top with notch leaf buffers in their regions, LVT taps, notch fill, port registers balanced at the tree, whole sign-off (FAIL, 22 passed) (d1)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - -34.1
     - -611.7
     - +1.1 (FF)
     - 0
     - 0 router markers after the ECO; drc passed
     - 140,271 instances with the notch fill, 171.3 mW
     - 85cc525
     - top_layout.rst
   * - top, ECO sessions on placement estimates for unrouted nets; sign-off of slack, clocks and electrical (e1)
     - elbaite_tq
     - GDS, chains, partial sign-off
     - -10.7
     - -47.3
     - +1.6
     - 0
     - -
     - 140,207 instances
     - 620476f with the ECO estimates of 4524fa6
     - top_layout.rst
   * - top, weak drivers strengthened, shift hold cells kept off functional setup paths; sign-off of slack, clocks and electrical (e2)
     - elbaite_tq
     - GDS, chains, partial sign-off
     - -14.0
     - -18.6
     - -2.1 (FF)
     - 0
     - -
     - 140,199 instances
     - 4524fa6 without its SLVT and hold swaps
     - top_layout.rst
   * - top, SLVT and hold swaps on the routed database, whole sign-off (e3)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - +4.1
     - 0
     - +0.5 (FF)
     - 0
     - 0 router markers after the ECO; drc passed
     - 140,199 instances with the notch fill, 171.3 mW
     - 4524fa6
     - top_layout.rst
   * - top, tile views derated for hold in the ECO sessions, shift-mode tile views in the shift ECO, whole sign-off (f1)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - +3.4
     - 0
     - +3.4 (FF)
     - 0
     - 0 router markers after the ECO; drc passed
     - 141,175 instances with the notch fill, 171.3 mW
     - 8392198
     - top_layout.rst
   * - top, five shift-mode delay rounds, 15 ps setup margin for the threshold swaps, whole sign-off (f2)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - +15.6
     - 0
     - +2.5 (FF)
     - 0
     - 0 router markers after the ECO; drc passed
     - 141,193 instances with the notch fill, 171.3 mW
     - 1ce451f
     - top_layout.rst
   * - top, shift-mode hold patch routing only its own nets, first trial (g1, first patch)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - +15.6
     - 0
     - +2.5 (FF)
     - 0
     - 0 router violations; sign-off's routing (6 Corner Spacing) and drc (M2.S.6, M3.S.6) failed
     - 141,338 instances with the notch fill
     - 738e9c3
     - top_layout.rst
   * - top, shift-mode hold patch with the router's check and keep-outs, whole sign-off (g1)
     - elbaite_tq
     - GDS, chains, whole sign-off
     - +15.6
     - 0
     - +2.5 (FF)
     - 0
     - 0 router violations, 0 check markers after three route rounds; drc passed
     - 141,338 instances with the notch fill, 171.3 mW
     - 8ab3bd6
     - top_layout.rst
   * - tile seventh layout, hold margin 30 ps before routing (stopped at detailed routing)
     - tq_shard
     - global route
     - +31.6
     - 0
     - +25.5
     - 0
     - -
     - 5,926 um2, 62.1% of the L, 8,077 hold buffers (9.9%)
     - 759d290
     - tile_layout.rst
   * - tile seventh layout, repair margins in ps, whole sign-off
     - tq_shard
     - GDS, views, whole sign-off (PASS)
     - +20.7
     - 0
     - +2.2 (SS)
     - 0
     - 0
     - 5,406 um2, 56.6% of the L, 15.47 mW, IR 0.19%
     - 4a0d789
     - tile_layout.rst
   * - tile views of both modes on the g1 top, sign-off timing checks (runs A and B)
     - elbaite_tq
     - sign-off timing checks only
     - +15.6
     - 0
     - +2.7 (FF)
     - -
     - -
     - constrained 19 of 19 with the stopped clocks held low (run B)
     - d63e33f with the views change
     - tile_views.rst
   * - top scripts rewritten, stages rerun from the g1 inputs
     - elbaite_tq
     - floorplan, clock tree, patch
     - -
     - -
     - -
     - -
     - -
     - DEF identical to g1 at every stage
     - d63e33f with the rewrite
     - top_scripts.rst
   * - hand-off views of the g1 top (make handoff)
     - elbaite_tq
     - hand-off folder, 51 files, 18 read-backs
     - -
     - -
     - -
     - -
     - -
     - read-back passed
     - c1bf054 with the hand-off scripts
     - handoff.rst
   * - top, hold of both modes repaired on the global routes, post-route stages that only patch (h1, on the g1 databases)
     - elbaite_tq
     - detailed route, setup swaps, patch sessions; patch route stopped on 3 M2 shorts
     - +15.8
     - 0
     - +0.4 (FF, after the functional patch)
     - 0
     - 1 router marker on the route; 3 shorts in the patch route
     - 2,753 and 1,343 hold cells on the global routes
     - d63e33f with the hold changes
     - top_hold.rst
   * - patch keep-out rounds for every marker, and the hold path's own gate input (h6 rounds and h7 session, on the g1 databases)
     - elbaite_tq
     - patch route rounds 2 to 4; functional patch session
     - +16.1
     - 0
     - +10.0 (FF, after the functional patch)
     - 0
     - check markers 108, 11, 4, 3
     - 25 delay cells, one on a gate input
     - e139cb8
     - top_hold.rst
   * - top from synthesis on the seventh tile layout, to GDS and sign-off (t8)
     - elbaite_tq
     - whole sign-off run: SIGNOFF FAIL, failed electrical (127 pins over 0.32 ns of slew), open placement and macros (tool rows)
     - +18.3
     - 0
     - +4.1 (FF)
     - 0
     - drc passed; routing 0 violations; patch check 33, 4, 0 markers
     - 140,878 instances
     - b60e12f (stages to global route at 1d20856, same inputs)
     - top_layout.rst
   * - top with the slew repairs and the patch route's narrower later rounds (t9)
     - elbaite_tq
     - whole sign-off run: SIGNOFF FAIL, failed electrical (9 pins over 0.32 ns of slew at SS), open placement and macros (tool rows)
     - +15.5
     - 0
     - +9.2 (FF)
     - 0
     - patch check 9, 3, 12, 2, 1, 0 markers
     - 140,816 instances
     - 6e50e83 (the stages before the patch at da205bd, same inputs)
     - top_layout.rst
   * - top with drive buffers behind the patch's SRAM-pin delay cells (t10)
     - elbaite_tq
     - patch to GDS; sign-off run stopped by the out-of-memory killer after 21 checks (electrical passed, worst slew 0.289 ns), no verdict; own checks pass (shift IR after 1547555)
     - +7.0 (flat)
     - 0
     - +7.4 (FF, flat)
     - 0
     - patch check 9, 3, 12, 2, 1, 0 markers
     - 140,838 instances
     - bc01ce6 (the stages before the patch the same as t9's)
     - top_layout.rst
   * - release run: make signoff in a clean checkout, top from RTL (release 1.0)
     - both
     - whole sign-off of both levels: SIGNOFF PASS tq_shard (27 passed), SIGNOFF OPEN elbaite_tq (27 passed; open placement and macros, tool rows); own checks, shift, reset and assertion simulations pass; hand-off 51 files, 18 read-backs pass
     - +15.5
     - 0
     - +9.2 (FF)
     - 0
     - drc passed; routing 0 violations; patch check 9, 3, 12, 2, 1, 0 markers
     - 140,838 instances
     - 1547555 (top built at bc01ce6, same stage inputs)
     - release.rst
   * - power and IR over the workload's measurement window, release 1.0 databases
     - both
     - power and ir checks only: tile 15.73 mW (15.47 whole run), IR 0.192%; top 173.2 mW with the windowed tile power, IR 0.962%
     - -
     - -
     - -
     - -
     - -
     - -
     - 7a791e2 (release 1.0 checkout, window lines added)
     - power_window.rst
   * - tile placement trials of the partial-refill RTL (four versions)
     - tq_shard
     - detailed placement, ideal clocks
     - +2.2, +19.0, -4.1, +10.9
     - 0, 0, -6.2, 0
     - -
     - -
     - -
     - 4,979 to 5,214 um2 synthesized, 59.0 to 61.6% of the L estimated
     - 873bc03, 591ea55 and two copies
     - tile_layout.rst
   * - tile eighth layout, partial refills
     - tq_shard
     - whole sign-off run with --record: SIGNOFF PASS tq_shard (27 passed); own checks, shift and reset simulations, shift IR pass
     - +37.3
     - 0
     - +6.9 (FF)
     - 0
     - 0; router violations 0
     - 41,373 cells, 5,692.9 um2, 59.6% of the L
     - 1258fa2 (flow at 97e3103)
     - tile_layout.rst
   * - top t11 on the eighth tile, project build (placement of t10)
     - elbaite_tq
     - whole sign-off: SIGNOFF FAIL on record alone (release 1.0 figures in runs/signoff.csv) and the two tool rows; flat timing FAIL at SS (-7.8 ps, release_ready[7])
     - +10.9
     - 0
     - +8.2 (FF)
     - 0
     - drc passed; routing 0 violations; patch check 6, 4, 0 markers
     - 141,627 instances
     - 97e3103, last stages at 19a1fa8
     - top_layout.rst
   * - t11's last stages again with the input-port setup margin (scratch folder)
     - elbaite_tq
     - setup ECO, patch, final; signoff slack and electrical; flat timing at SS and FF pass (+7.0 ps setup, +8.0 ps hold at FF)
     - +19.5
     - 0
     - +10.0 (FF)
     - -
     - patch check 7, 4, 0 markers
     - 141,633 instances
     - 3c33e9b
     - top_layout.rst
   * - release 1.1 top, first build in the clean checkout
     - elbaite_tq
     - whole sign-off: SIGNOFF FAIL on electrical (13 scan-enable pins up to 327.6 ps behind the patch's slew buffer) and the two tool rows; flat timing passed
     - +14.2
     - 0
     - +10.1 (FF)
     - 0
     - drc passed; routing 0 violations; patch check 9, 1, 0 markers
     - 141,237 instances
     - 3c33e9b (placement at 19a1fa8)
     - top_layout.rst
   * - release run: make signoff in a clean checkout, top from RTL (release 1.1)
     - both
     - whole sign-off of both levels: SIGNOFF PASS tq_shard (27 passed), SIGNOFF OPEN elbaite_tq (27 passed; open placement and macros, tool rows); own checks, flat timing, shift, reset and assertion simulations pass; hand-off written again
     - +14.3
     - 0
     - +10.1 (FF)
     - 0
     - drc passed; routing 0 violations; patch check 10, 1, 0 markers
     - 141,237 instances, top's SLVT 95 cells
     - ea143d3 (top rebuilt from its setup ECO; earlier stages at 3c33e9b)
     - release.rst
   * - release 1.1 top rebuilt from RTL in a clean checkout for release 1.2
     - elbaite_tq
     - GDS and views; final database byte for byte the release run's (SHA-256 73b3d3f0...)
     - -
     - -
     - -
     - -
     - -
     - 141,237 instances
     - d26eb35
     - eco.rst
   * - release 1.2 ECO, cones placed and repaired (dev folder, 4 threads)
     - elbaite_tq
     - ECO placement and repair on placement estimates; frozen passed on the placed database
     - +79.6 (changed registers)
     - 0
     - +10.2 func, +14.7 shift (changed registers)
     - -
     - -
     - 462 cells added, 46 removed, 0 moved
     - 08fb2cf
     - eco.rst
   * - release 1.2 ECO, route of the changed nets
     - elbaite_tq
     - patch route rounds 1 and 2 of 1,382 nets; stopped, not converged
     - -
     - -
     - -
     - -
     - check 295, then 153 markers (Corner Spacing against held nets)
     - -
     - 80eb912
     - eco.rst
   * - release 1.2 ECO, logic checks on the placed database
     - elbaite_tq
     - signoff equiv, structure, crossings, gatesim, size and frozen pass; SHIFT PASS (188 chains), XCHECK PASS, ASSERT PASS 12 of 12
     - -
     - -
     - -
     - -
     - -
     - 8,694 registers proved
     - 5533a04
     - eco.rst
   * - peak workload at 6,144 and 8,192 ticks, model and RTL harness, seeds 1 to 8
     - elbaite_tq and shard model
     - RTL simulation and cycle model, 30,000 and 250,000 cycles
     - -
     - -
     - -
     - -
     - -
     - steady 902 to 914 (RTL) and 910 to 917 (model) at 6,144 ticks, 771 to 799 and 789 to 800 at 8,192
     - 5b20fae
     - throughput.rst
   * - drain of a full shard, deadline window, model
     - shard model
     - cycle model, 24 runs (4 deadline patterns, 3 seeds, 2 mark settings)
     - -
     - -
     - -
     - -
     - -
     - at most 2,533 cycles after the last deadline
     - c362fa4
     - window.rst
   * - release 1.2 run, tile
     - tq_shard
     - sign-off (SIGNOFF PASS), the same figures as release 1.1
     - +37.3
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 5,692.9 um2, 59.6% of the L
     - e7e62c7
     - release12.rst
   * - release 1.2 run, top
     - elbaite_tq
     - sign-off, SIGNOFF OPEN on the two tool rows alone
     - +15.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 44,351 cells, 6,759 um2
     - fd80090
     - release12.rst
   * - hand-off views of the release 1.2 run (make handoff)
     - elbaite_tq and tq_shard
     - hand-off folder, 51 files, 18 read-backs
     - +15.3
     - -
     - +10.1 (FF)
     - -
     - -
     - 1,072.5 MB
     - 4bee04d
     - handoff.rst
   * - release 1.2 in a clean checkout (make signoff)
     - elbaite_tq and tq_shard
     - whole sign-off of both levels from a clean clone, tile folder copied in, top from RTL: SIGNOFF PASS tq_shard, SIGNOFF OPEN elbaite_tq (tool rows alone); own checks, SHIFT, XCHECK and ASSERT pass; top database the same bytes
     - +15.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 44,351 cells, 6,759 um2
     - 4bee04d
     - release12.rst
