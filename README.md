# Elbaite-TQ

Elbaite-TQ is the shaper timer queue of one egress pipe of a line-card traffic
manager. Eight independent shards, each a 48-cell systolic sorter in front of a
64 x 256 spill SRAM, release entries in deadline order once the 20-bit time base
reaches them. It is built in ASAP7 at 900 MHz as a hierarchy: one L-shaped
shard tile (`tq_shard`), hardened once and placed eight times, and a top level
(`elbaite_tq`) that holds the SRAMs, the insert steering, the release ports,
the time base and an AHB-Lite slave on a 500 MHz fabric clock.

![routed top of release 1.2: eight tiles in two rows along the spine, each tile's SRAM in its notch](doc/images/elbaite_tq_routed.png)

The design is described in [the specification](doc/specification.rst), its
ports and registers in [the interface guide](doc/interface.rst), and the
findings of its design review in [the review table](doc/design_review.rst).
The run records are in [runs/](runs/README.rst); the release 1.2 run is
[runs/release12.rst](runs/release12.rst).

## Targets

Figures come from the release 1.2 run (runs/release12.rst): the tile and
the top built from their sources on 8 threads at the commits it names, the
tile's and the top's `signoff` runs, and the own checks and simulations.
The tile is release 1.1's and gives the same figures as in the release 1.1
run. Each row names its run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, tile | 1.111 ns at SS, 5% OCV, 35 ps | setup +37.3 ps (SS, TNS 0), +173.4 ps (TT), +230.1 ps (FF); hold +12.4 ps (SS), +11.2 ps (TT), +6.9 ps (FF) | release 1.2 run (tile as in release 1.1) |
| core clock, top | the same | setup +15.3 ps (SS, TNS 0), +134.1 ps (TT), +181.1 ps (FF); hold +19.2 ps (SS), +17.3 ps (TT), +10.1 ps (FF); flat: setup +13.4 ps (SS), hold +18.6 ps (SS) and +8.0 ps (FF); flat shift: setup +323.1 ps (SS), hold +18.6 ps (SS) and +8.3 ps (FF) | release 1.2 run |
| shift clock | 10 ns, 200 ps | tile: setup +966.6 ps (SS), hold +18.6 ps (SS) and +7.5 ps (FF); top: setup +379.6 ps (SS), +598.7 ps (TT), +722.7 ps (FF), hold +19.2 ps (SS), +17.3 ps (TT), +10.1 ps (FF) | release 1.2 run |
| slew | 0.32 ns | tile: 0 pins over, worst 0.274 ns at SS; top: 0 pins over, worst 0.299 ns at SS | release 1.2 run |
| insert throughput, peak workload | at least 990 per 1,000 cycles, deadlines over 1,024 ticks | 998 (bench, both levels, seed 1, 16,000 cycles after a 6,000-cycle warm-up), 994.2 (model, seed 1, 22,500 cycles after a 7,500-cycle warm-up) | release 1.2 run; runs/throughput.rst |
| insert throughput, wide spread | at least 990 per 1,000 cycles, deadlines over 4,096 ticks | 999 (bench, both levels, seed 1, 16,000 cycles after a 6,000-cycle warm-up), 999.5 (model, seed 1, 22,500 cycles after a 7,500-cycle warm-up) | release 1.2 run; runs/throughput.rst |
| refill latency | at most 8 cycles | 6 for every refill (first entry ahead of a release, five free cells at a partial pick) | `make assert-sim` and the tile's late-event testbench |
| cells, first estimate | tile 24,000, top's own 15,000 | tile 38,136 and top's own 31,842 at the first synthesis, depth 48 | tile and top synthesis on edb044e |
| cells, corrected plan | tile 38,325, top's own 32,654 at depth 48; ceilings 48,000 and 30,000, a synthesized netlist up to 1.5 times | tile 40,562 synthesized with partial refills (38,325 in release 1.0), top's own 32,705 synthesized in release 1.2 (32,654 in release 1.1) | release 1.1 run |
| tile utilization | 58% of the L at the end, within 2 points | 59.6% (5,692.9 um2 of 9,546 um2) | release 1.2 run, own check |
| SLVT share | at most 35% per level | tile 11.1% (4,583 of 41,373 cells), top 0.3% (154 of 44,351) | release 1.2 run, own check |
| shift edge share | at most 30% of the flops | tile 24.4 to 26.1%, top 24.5 to 25.3% | release 1.2 run, own check |
| static IR drop, func | tile 0.4%, top 2.0% | over the workload's measurement window: tile VDD 0.315%, VSS 0.233% at 16.08 mW; top VDD 1.150%, VSS 1.084% at 176.36 mW | release 1.2 run |
| static IR drop, shift | tile 0.4%, top 2.0% | tile VDD 0.077%, VSS 0.057% at 3.60 mW; top VDD 0.379%, VSS 0.386% at 37.31 mW (own check) | release 1.2 run |
| hold buffers | under 8% of tile cell area | 1.20% (935 buffers, both modes) | release 1.2 run, own check |
| chains | at most 320 flops, within 10% | tile 20 chains of 291 to 313 flops; top 28 own chains of 304 to 314, shortest of all 291 (92.7%) | release 1.2 run, own check |
| top clock tree | port registers near the mean | port skew at most 35.6 ps in func mode at SS (limit 55.6); clock-pin slew at most 38.2 ps at TT (limit 60) | release 1.2 run |
| tile clock tree | port registers near the mean | port skew at most 16.7 ps at SS (limit 55.6), clock-pin slew at most 34.0 ps at TT | release 1.2 run |
| die area | tile at most 12,730 um2, top at most 116,300 um2 | tile 12,727.8 um2 (95.040 x 133.920 um); top 116,294 um2 (386.640 x 300.780 um) | release 1.2 run |

## Status

**Release 1.2 is release 1.1 with two late changes in the top, laid out
anew and signed off at both levels.** The figures of this README come from
the release 1.2 run (runs/release12.rst), in which the tile was built at
e7e62c7 and the top with the flow of fd80090, unless a row names another
run.

- The changes stand as patches in `eco/` (eco/README.rst), which
  `make eco-sources` applies to copies of the locked release 1.1 RTL and
  testbench in `build/eco/src`. The top flow, the top's sign-off
  configuration and the top's own simulations read those copies.
- The ERROR clear: writing 1 to a bit of `ERROR` clears it, through a
  handshake of its own; `STATUS[2]` shows a clear in flight, and `ID` reads
  0x4554_5230 (revision 2). Design review, fourth round.
- The deadline window: the insert steering clamps a lead of 2^17 or more
  and a lateness of more than 2^16 ticks, so that an insert that waits
  behind a full shard still meets every entry of its shard within the
  compare's span (specification, section Entries and the deadline window;
  design review, fifth round; runs/window.rst). The window of release 1.1
  (2^18 - 1 and 2^18) let a due entry wait 786,432 cycles with its port
  ready. The top testbench's margin test and the window test fail on the
  design without the window patch, and an assertion on every sorter's
  compares (`make assert-sim`) fires there.
- The tile is release 1.1's: rebuilt by the same flow from the same RTL, it
  gives the same figures (SIGNOFF PASS, setup +37.3 ps, 16.08 mW).
- Verdicts:

      SIGNOFF PASS tq_shard: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF OPEN elbaite_tq (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

  The two open checks are the
  `tool:` rows of `signoff/pending` (placement legality and the macro
  overlap of the L-shaped tile); `own-notch-overlap` stands in (0 overlaps
  with a tile's L body).
- Own checks and simulations pass on release 1.2: flat timing of both
  netlists, hold buffers, SLVT, chains, shift phases, utilization,
  channels, notch overlap, shift-mode IR, the shift simulation through 20
  and 188 chains, the four-state reset simulation at both levels and the
  assertion runs (12 of 12). `make signoff NUM_CORES=8` in a clean
  checkout at 4bee04d, with the tile's build folder copied in and the top
  built from its RTL, gave the same verdicts and figures, a top database
  byte for byte the same, and ended `signoff: every level and every own
  check passed` (runs/release12.rst, section Release 1.2 in a clean
  checkout).
- The hand-off views of release 1.2 were written by `make handoff` at
  4bee04d from the release 1.2 run's build: 51 files, 18 of 18 read-backs
  pass, and doc/integration.rst gives their figures (runs/handoff.rst,
  section Hand-off of the release 1.2 run).
- Open: `throughput_spread` in `signoff/pending` names the
  spread that the partial refills do not reach (6,144 ticks: steady rate
  902 to 914 inserts per 1,000 cycles on the RTL and 910 to 917 in the
  model over eight draws, the spread of those draws and not a bound,
  throughput record, section Wide spreads).
- The error clear was first made as an ECO on release 1.1's routed top.
  Its route of the changed nets did not converge (runs/eco.rst), and
  release 1.2 is laid out anew instead. The ECO's scripts and configuration
  stay in `eco/` outside the build and CI; they run at commit b698099.
- With the OpenROAD on this machine (26Q2) the top's shift-mode global
  route stopped with EST-0005, because parasitics are no longer estimated
  from the guides that a database keeps. The stage now routes globally again
  at its start and puts its shift-clock buffers in within an incremental
  route (runs/release12.rst). Release 1.1's scripts, at its commit, stop
  there with this OpenROAD.

## Release 1.2

Release 1.2 is main from fd80090 on; the commits after it change records and
documents. `make signoff NUM_CORES=8` builds the tile and the top from their sources and signs off both, then runs the
own checks and simulations; `make handoff` writes the hand-off folder.

## Release 1.1

Release 1.1 is commit 3a237c3 on main (`git checkout 3a237c3`,
then `make signoff NUM_CORES=8` and `make handoff`, with the OpenROAD that
it was built with; see Status for 26Q2). The release run ran
at ea143d3; later commits up to 3a237c3 change only records,
documents and `signoff/pending`'s reasons. Against release 1.0 it
contains the partial refills and compaction (model, Murphi pipeline model,
specification, review, RTL, assertions and bench tests), the peak
window's power and IR at both levels, the tile's eighth layout, and three
flow changes at the top: the placement stages hash the tile's views
(19a1fa8), the setup ECO takes paths from the input ports to 35 ps for
flat timing's port budgets and reads its hold swaps' setup guard from the
paths (3c33e9b), and slow nets get a faster driver up to SLVT and the
patch's slew buffer stands at the loads' centre (ea143d3).

## Release 1.0

Release 1.0 is commit f3f2b66 on main (`git checkout f3f2b66`, then
`make signoff NUM_CORES=8` and `make handoff`). Its flow, RTL and
constraints are those of 1547555, at which the release run ran; later
commits up to f3f2b66 change
only records, documents, the `signoff-top` prerequisite (dd86bdc, so
that `make signoff` runs the tile's sign-off once) and the hand-off's rule
for a missing shift VCD (7a791e2).

It contains the RTL of both levels, the benches, models and assertion
runs, the constraints of both modes, the tile and top flows from RTL to
merged GDS, the `signoff` configurations with the locked limits, the own
checks, the hand-off target `make handoff` (GDS, LEF, Liberty of each
corner, ports-only SDC, netlists, SPEF, chain definitions, databases and
IR results of both modes, each read back) and the integration notes
(doc/integration.rst). Nothing that a build writes is committed; the layout
pictures and short report excerpts are.

Open in release 1.0: the two `tool:` rows (placement legality and macro
overlap of the L-shaped tile), and throughput_spread.

What each part rests on, with the run behind each figure:

| item | state | run |
|---|---|---|
| tile sign-off | `SIGNOFF PASS tq_shard: 27 passed`: setup +20.7 ps at SS (TNS 0), hold +2.2 ps at SS and +5.5 ps at FF; shift setup +1,001 ps, hold +7.4 ps at FF; 0 router violations, drc passed, IR 0.19% at 15.47 mW | release run (seventh layout, flow at 4a0d789, RTL at 6b4c49c, views written again at 1547555, the same bytes) |
| tile layout to GDS | one detailed route with 0 router violations; repair margins before routing in ps (setup 10 ps, 60 ps on the global routes, hold 10 ps), so the ECO stages found nothing to mend on the extracted wires; fill, GDS, LEF abstract with the L outline, Liberty views of both modes a corner (each checked for both modes' arcs), netlist, chain file | seventh layout (runs/tile_layout.rst) |
| top layout to GDS | from RTL in the release run: LVT taps in every row, notch leaf buffers inside their notch regions, port registers balanced at the tree stage, shift clocks buffered and balanced to the tiles, hold of both modes repaired by delay cells on the global routes with a second slew repair after them, global route without overflow, one detailed route (1 router marker, moved by the patch), 87 threshold swaps for setup on the extracted route, a hold patch of 58 functional and 1 shift delay cells (13 at SRAM pins, each with a drive buffer) and 1 slew buffer, their nets routed around the other nets held as they are, six rounds of the router's check (9, 3, 12, 2, 1, 0 markers); fill, GDS merged with the tile's, 188 chain definitions; 140,838 instances; 2 h 13 min on 8 threads | release run; the same databases as the t10 run (runs/top_layout.rst) |
| top sign-off | open: `SIGNOFF OPEN elbaite_tq (not signed off): 27 passed; open: placement, macros`; passed design, bench (12 runs), coverage (476 of 476 lines, 244 of 244 branches), mutants (30 of 30, control 20 of 20), gatesim, size, structure, equiv, rtl, crossings, grid, routing (0 violations), power (171.0 mW, 147.8 mW of it the eight tiles and the eight SRAMs, 24.0 mW the SRAMs), ir (VDD 0.959%, VSS 0.929%), drc (258 rules, 242 of 1,209 windows), lvs, corners, parasitics, electrical (worst slew 0.289 ns), sdc, constrained (19 of 19), exceptions, slack, clocks, levels, goals, record | release run |
| RTL | bench passes all 12 runs at both levels and the tile's late-event testbench its 2 runs; coverage 100% of lines and branches at both levels; mutants caught: tile 30 of 30 and 19 of 20 in control logic (survivor 106, a state that the spill rules exclude, asserted never to occur by `make assert-sim`), top 30 of 30 and 20 of 20 | release run |
| RTL freeze | declared at cdc147e | |
| hand-off views | `make handoff` on the release run's build: the top's GDS (the one sign-off judged), LEF abstract, Liberty of each corner (functional, and shift at SS and FF), ports-only SDC, netlists and SPEF of both levels, 188 chain definitions, databases and the IR results of both modes with their activity; 51 files, 1,041.5 MB, 18 of 18 read-backs pass; run again at 7a791e2, where make wrote the missing tile VCD itself | release run (runs/handoff.rst, doc/integration.rst) |
| own checks | tile: hold buffers (943, 1.27%), SLVT (17.2%), utilization (56.6% of the L), shift phases (24.7 to 25.2%), chains (20, 286 to 293 flops), shift-mode IR (VDD 0.053%, VSS 0.047% at 3.53 mW); top: SLVT (21 of 43,692 cells), shift phases (24.6 to 25.4%), channels (2.040 and 2.232 um), notch overlap (0 on the tiles' L bodies, 59,645 in the notches), chains (28 own and 160 tile chains, longest 314, shortest 286), shift-mode IR (VDD 0.353%, VSS 0.364% at 36.7 mW); flat timing of both netlists in both modes at both corners (functional setup +7.0 ps at SS, hold +17.3 ps at SS and +7.4 ps at FF; shift setup +409.1 ps at SS, hold +17.3 ps at SS and +7.4 ps at FF; boundary items at least +18.3 ps); shift simulation (20 and 188 chains), four-state reset simulation at both levels, assertion runs | release run (flow/signoff/README.rst, sim/README.rst) |

The open items are listed in `signoff/pending`.

![routed shard tile, notch at the lower left](doc/images/tq_shard_routed.png)

## Known weaknesses

- Flat timing's boundary items (`own-flat-timing`) read the worst path of
  each endpoint within 50 ps of slack and keep those that cross a tile
  pin; a crossing path that is not its endpoint's worst is not seen there
  (its endpoint's worst path is judged over the whole design). A search
  through every tile pin had not ended after 40 minutes in shift mode.
- The top's patch stage (`flow/top/patch.tcl`, `flow/top/patch_route.tcl`)
  routes its changed nets around the other nets held as special wiring.
  The router keeps no corner spacing to special wiring, and its own check
  on the merged database finds markers that its route session did not
  report, so the stage routes again with each marker kept out, or with the
  held net beside a routed pin given back to the router. A round after
  the first routes again only the nets that the last check named, and the
  stage fails on two rounds in a row without fewer markers; in the release
  run the rounds found 9, 3, 12, 2, 1 and 0 markers, the 12 on one freed
  net's own M2 segments. The stage's delay cells stand up to 60 um
  from their pins, placed by the flow's own site search, since the
  legalizer takes the tiles out.
- The tile's Liberty views give each arc the tile's latest arrival without
  derates, so the top on its own reads hold across the boundary up to
  36 ps better than flat timing of both netlists (runs/top_layout.rst, f1
  run). The top's ECO sessions derate the views for hold
  (`flow/top/boundary.tcl`: early derate 0.86 on the tile's delay arcs,
  hold checks 10% longer), figures read on the e3 top; sign-off reads the
  views as written.
- The tile is an L, and `signoff`'s macro check and check_placement take
  its bounding box, so every notch SRAM and cell overlaps it, and
  check_placement stops with a range error on this floorplan's rows. The
  own check `own-notch-overlap` stands in for the overlaps.
- The tile's views serve both modes, and the top's constraints hold the
  shift clocks low in functional mode and the core clock low in shift
  mode, so that every tile clock pin carries a clock or a constant. A view
  gives each output only its latest delay, so the top reads hold out of a
  tile 16 to 36 ps better than flat timing (runs/tile_views.rst); flat
  timing of both netlists stands in for the boundary. The top's shift ECO
  and patch stages still read the tile's own shift-mode views.
- The project's flat timing judges setup and hold only; the slew limit is
  judged by `signoff` alone (release run: 0 pins over, worst 0.289 ns at
  SS against 0.32). The hold patch reads the slew of its own delay cells'
  loads on placement estimates, not on extracted wires (17.6 to 34.5 ps at
  SS in the release run); its SRAM-pin cells have drive buffers, and the
  other delay cells stand at their pins.
- The tile's late event rises again each time a late entry becomes the
  head after one that is not late, so one stall can count many times (13
  to 17 events in the tile testbench's `sweep` run); the specification
  states this, and the late counters are an upper bound on the stalls.
- The release-port registers reach hold at FF with little setup room at
  SS, because their leaf is late against the `release_ready` budget. The
  patch stage puts their delay cells on the gate input that only the hold
  path crosses where the endpoint has under 50 ps of setup; in the release
  1.1 run the patch session ended at +10.2 ps of hold at FF, and sign-off
  reads +10.1 ps there.
- Flat timing counts the port budgets from the register nearest the mean
  arrival over the tiles' registers too, sign-off from the top's own: on
  the t11 top the two references stood 18.7 ps apart at SS, and
  `release_ready[7]` into shard 7's release port read +10.9 ps at sign-off
  and -7.8 ps flat (runs/top_layout.rst). The setup ECO now takes paths
  from the input ports to 35 ps; the patch may still put a delay cell on
  such an endpoint with 50 ps of setup, so the flat margin is small (+13.6
  ps in the release 1.1 run). A trial that charged the 20 ps to the patch's
  guard left hold at +1.3 ps and was not kept.
- OpenSTA's `sta::worst_slack_cmd max` read -1,043.1 ps in the setup ECO
  session after its first search for hold paths; the ECO's guards read the
  worst path of each group instead.
- The top's global router copies the tiles' M6 obstruction onto its top
  layer, so it runs up to M8 with no capacity there, and it still halves M7
  over the tiles. The AHB and scan pins therefore stand at the spine's
  ends (specification, section Floorplan), held there by the CI pin check.
- The top's pin stage keeps 0.05 um beside each supply strap, counted from
  a pin's centre, which left two pins within the wide-metal spacing; the
  last ECO stage moves them one track (runs/top_layout.rst).
- One tile mutant survives: the outer sorter feed gate of cell 47 matters
  only in a spill copy with the sorter full and an entry passing into the
  last cell, which the spill rules exclude. `make assert-sim` asserts that
  state never occurs in every bench run (it fires on a forced case); the
  exclusion rests on that and on a hand argument, not a proof, and the
  argument was made for the release 1.0 rules (sim/README.rst). The
  lateness sign-bit mutant is caught only by the tile's late-event
  testbench, which sign-off counts for mutants but not at a release.
- The tile's scan chains inherit phase from the clock mux by tracing; the
  top takes them from the timer in shift mode, because an AND gate stands in
  front of two of its muxes.
- With partial refills the bench gives 998 and 999 inserts per 1,000 cycles
  at spreads of 1,024 and 4,096 ticks (seed 1, 16,000 cycles after a
  6,000-cycle warm-up). At 6,144 ticks, where partial blocks fill the 32
  slots, the steady rate falls to 902 to 914 on the RTL and 910 to 917 in
  the model, and at 8,192 ticks to 771 to 799 and 789 to 800, over 200,000
  cycles after a 50,000-cycle warm-up with seeds 1 to 8 (throughput record,
  section Wide spreads, and `throughput_spread` in `signoff/pending`). These
  ranges are the spread of the eight draws, not a bound: a single draw can
  fall well below them while one full shard holds the whole insert stream,
  and no lower figure is given.
- The tile's synthesized area moves by up to 5% with small RTL changes (the
  mapping), and the eighth layout ends at 59.6% of the L, 0.4 points inside
  its tolerance (runs/tile_layout.rst).
- The top bench cannot see the refill latency at its ports, since the pick
  and the SRAM read lie inside the block. The bound assertions
  (`make assert-sim`) and the tile's late-event testbench check the six
  cycles; that testbench no longer judges the lateness of the entries that
  a stopped block keeps in its slot.
- The pipeline model's fault ROOM gives no counterexample at its size (two
  entries a block), so that rule rests on the reference model, the bench
  and the assertion runs (model/README.rst).
- Each of the pipeline model's new counterexamples has a bench test that
  fails with the fault planted in a copy of the RTL: `stop_hold`
  (STOP_HELD), `whole_refill` (WHOLE_WHEN_FULL), `keep_line_stop`
  (STOP_ROTATION, and STOP_IN_COPY in its two passes at high mark 44),
  `first_entry_priority` (FIRST_PRIORITY) and `room_after_last_slot`
  (ROOM). The planted copies were scratch runs and are not kept.
- `make signoff` leaves no shift VCD behind: the plain `shift-sim` step
  after `own-checks` deletes the dump that `own-shift-ir` wrote, so that no
  stale dump is read. From 7a791e2 `make handoff` runs the same simulation
  again with `SHIFT_VCD=1` when the build folder lacks the VCD (the tile's
  toggle rates came out the same, runs/handoff.rst); the top's simulation
  takes about 13 minutes.
- The tile's DRC ran on the 36 windows that signoff draws by default, not on
  all 140.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
(26Q2 for release 1.2), Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Python 3,
`patch` for the late changes' sources, and `rumur` for `make model`. The
ECO scripts at commit b698099 also used `z3`.

## Use

The test command that CI runs:

    $ make -j3 ci

It runs `signoff` on the RTL at both levels, the top's being release 1.2's
patched copies (lock, design, bench, coverage, mutants), the tile through
global placement with its floorplan check, and `signoff`'s early checks at
both levels. It passed at 7a8544a on a clean clone with an empty HOME in 9 minutes, on 15 cores beside other runs.

`make tile-views tile-gds tile-image` takes the tile from its RTL to its GDS,
its LEF abstract with the L outline, one Liberty view a corner that serves
both modes (and shift-mode views at SS and FF, which only the top flow
reads), its netlist, parasitics and chain definitions, 93 minutes on 8
threads for the eighth layout (one detailed route of 58 minutes).
`make top-gds top-views top-image` then takes the top from its RTL to its
merged GDS, netlist, chain definitions and routed picture: 1 h 56 min on 8
threads in the release 1.1 run (4 minutes of synthesis, 26 minutes to the
tree's repairs, 15 for the two global-route stages, one detailed route of
54 minutes, then the setup swaps and the hold patch with three rounds of
its patch route, about 21 minutes). Runs repeat exactly at a fixed thread
count: in release 1.0 the release run's top databases were byte for byte
those of the t10 run, and in release 1.1 the patch stage gave the same
cells and markers as the scratch trial on the same route
(runs/top_layout.rst).
`make signoff` rebuilds what is out of date at both levels and runs
`signoff` on each, then the project's own checks (`own-checks`) and
simulations (`shift-sim`, `xcheck-sim`, `assert-sim`); it fails at the end
if any of them failed. `signoff` ends with exit 0 on SIGNOFF OPEN. In the
release 1.1 run it took 2 h 11 min, the top's setup ECO, patch, GDS and
views included (the tile's sign-off about 20 minutes, the top's 37). `make handoff`
then writes the hand-off folder (doc/integration.rst). `make model` runs the
Murphi models and the reference model's self test.
