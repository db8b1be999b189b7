# Elbaite-TQ

Elbaite-TQ is the shaper timer queue of one egress pipe of a line-card traffic
manager. Eight independent shards, each a 48-cell systolic sorter in front of a
64 x 256 spill SRAM, release entries in deadline order once the 20-bit time base
reaches them. It is built in ASAP7 at 900 MHz as a hierarchy: one L-shaped
shard tile (`tq_shard`), hardened once and placed eight times, and a top level
(`elbaite_tq`) that holds the SRAMs, the insert steering, the release ports,
the time base and an AHB-Lite slave on a 500 MHz fabric clock.

![routed shard tile, notch at the lower left](doc/images/tq_shard_routed.png)

The design is described in [the specification](doc/specification.rst), its
ports and registers in [the interface guide](doc/interface.rst), and the
findings of its design review in [the review table](doc/design_review.rst).
The run records are in [runs/](runs/README.rst).

## Status

**Not signed off.** The shard tile gives `SIGNOFF PASS tq_shard: 27
passed` on its seventh layout (flow at 4a0d789, RTL at 6b4c49c). Its
views serve both modes, so sign-off times shift mode into the tiles at the
top. The top was rebuilt from synthesis on that tile (t8 run, flow at
b60e12f; the stages to global route ran at 1d20856 with the same inputs),
and its whole sign-off run gave
`SIGNOFF FAIL elbaite_tq (not signed off): 26 passed; failed: electrical; open: placement, macros`.
Timing passes in both modes with the tiles' scan pins judged
(constrained 19 of 19): functional setup +18.3 ps at SS (TNS 0), hold
+4.1 ps at FF; shift setup +53.0 ps, hold +4.1 ps at FF. Routing has 0
violations and drc passes. The one project miss is the slew limit: 127
pins over 0.32 ns at SS, on the four shift clock nets, which the
functional constraints hold at 0 so that the resizer never buffered them
(1.15 ns at their far loads), and on delay cells in front of SRAM pins
that drive the wire from the pin's driver (up to 0.46 ns). The placement
and macro overlap items stay open as limits of `signoff` for an L-shaped
block (`tool:` rows in `signoff/pending`, tried again in this run, each
with an own check standing in). Flat timing of both netlists passes in
both modes at both corners, and every own check passes on the t8 top.
RTL freeze is declared at commit cdc147e. The top's die is 386.640 x
300.780 um, 116,294 um2, and the tile's 95.040 x 133.920 um, 12,727.8 um2.

The flow at da205bd frees the shift clocks for the resizer at placement
and global route, repairs slew again after the hold cells of both
global-route stages, and takes a 30% slew margin; from 6e50e83 the patch
route's later rounds route again only the nets that the last check
named. The top built with it (t9 run, flow at 6e50e83) gave
`SIGNOFF FAIL elbaite_tq (not signed off): 26 passed; failed: electrical; open: placement, macros`: the slew misses fell from 127 pins to 9, at SS only
(worst 0.426 ns), all on the patch stage's own delay cells in front of
SRAM write-data pins, which the patch session never checks for slew.
Timing passes in both modes: functional setup +15.5 ps at SS, hold +17.3 ps at SS and +9.2 ps at FF; shift setup +420.3 ps at SS, hold +10.1 ps at FF; routing 0 violations, drc and lvs passed, IR VDD 0.959%, VSS 0.929%, 171 mW. Flat timing and the own checks were not run on t9;
the figures in the table below are t8's.

![routed top (t9 run), tiles and notch SRAMs](doc/images/elbaite_tq_routed.png)

What is closed and what is open, with the run behind each figure:

| item | state | run |
|---|---|---|
| tile sign-off | `SIGNOFF PASS tq_shard: 27 passed` on the seventh layout: setup +20.7 ps at SS (TNS 0), hold +2.2 ps at SS and +5.5 ps at FF; shift setup +1,001 ps, hold +7.4 ps at FF; 0 router violations, drc passed, IR 0.19% at 15.47 mW; recorded in runs/signoff.csv | seventh layout, flow at 4a0d789, RTL at 6b4c49c, whole sign-off run with `--record` (runs/tile_layout.rst) |
| tile layout to GDS | one detailed route with 0 router violations; repair margins before routing in ps (setup 10 ps, 60 ps on the global routes, hold 10 ps), so the ECO stages found nothing to mend on the extracted wires (func hold +2.3 ps, shift hold +7.4 ps); fill, GDS, LEF abstract with the L outline, Liberty views of both modes a corner (each checked for both modes' arcs), netlist, chain file | seventh layout |
| top layout to GDS | t8 run from synthesis on the seventh tile layout's views of both modes: LVT taps in every row, notch leaf buffers inside their notch regions, port registers balanced at the tree stage, shift clocks balanced to the tiles, hold of both modes repaired by delay cells on the global routes (2,593 functional, 1,157 shift-mode), global route without overflow, one detailed route (1 router marker, moved by the patch), 63 threshold swaps for setup on the extracted route, a hold patch of 86 functional and 1 shift delay cells on free sites (52 on a gate input behind a release-port register whose own setup room was short) and 29 slew buffers, their nets routed alone around the other nets held as they are, three rounds of the router's check with keep-outs and freed nets (33, 4, 0 markers); fill, GDS merged with the tile's, 188 chain definitions; 140,878 instances | t8 run, flow at b60e12f (runs/top_layout.rst) |
| top sign-off | failed: `SIGNOFF FAIL elbaite_tq (not signed off): 26 passed; failed: electrical; open: placement, macros` on the t8 top; passed lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, grid, routing (0 violations), power (171.0 mW), ir (VDD 0.964%, VSS 0.925%), drc (258 rules), lvs, corners, parasitics, sdc, constrained (19 of 19, shift mode judged into the tiles), exceptions, slack (functional setup +18.3 ps at SS, hold +13.9 ps at SS and +4.1 ps at FF; shift setup +53.0 ps at SS, hold +4.1 ps at FF), clocks (port skew 32.5 ps at SS), levels, goals; electrical failed on slew (127 pins over 0.32 ns at SS, worst 1.152 ns, on the shift clock nets and on delay cells in front of SRAM pins); macros and placement open (limits of the check for an L-shaped block) | t8 run, whole sign-off run with `--record` (runs/signoff.csv now holds the later t9 run's figures) |
| RTL | bench passes all 12 runs at both levels and the tile's late-event testbench its 2 runs; coverage 100% of lines and branches at both levels; mutants caught: tile 30 of 30 and 19 of 20 in control logic (survivor 106, a state that the spill rules exclude, asserted never to occur by `make assert-sim`, 12 of 12 runs pass), top 30 of 30 and 20 of 20 | tile: whole sign-off run, seventh layout; top: whole sign-off run, t8 run (bench, coverage 476 of 476 lines and 244 of 244 branches, mutants); make assert-sim on 614b67f (RTL and benches as at 1a6a689) |
| RTL freeze | declared at cdc147e | |
| hand-off views | `make handoff` writes the top's GDS, LEF abstract, Liberty of each corner (functional, and shift at SS and FF), ports-only SDC, netlists and SPEF of both levels, 188 chain definitions, databases and the IR results of both modes with their activity, and reads every view back; built from the g1 top: 51 files, 18 read-backs pass | runs/handoff.rst, doc/integration.rst |
| own checks | tile: hold buffers (943, 1.27%), SLVT (17.2%), utilization (56.6% of the L), shift phases (24.7 to 25.2%), chains (20, 286 to 293 flops), shift simulation (20 chains), four-state reset simulation and shift-mode IR (VDD 0.053%, VSS 0.047% at 3.53 mW) pass on the seventh layout; top: SLVT (33 of 44,615 cells, 0.1%), shift phases (24.6 to 25.4%), channels (2.040 and 2.232 um), notch overlap (0 on the tiles' L bodies, 59,490 instances in the notches), chains (28 own and 160 tile chains, longest 314, shortest 286, 91.1% of it), shift simulation (188 chains), four-state reset simulation and shift-mode IR (VDD 0.330%, VSS 0.340% at 36.7 mW) pass on the t8 top; flat timing of both netlists passes in both modes at both corners (functional setup +10.4 ps at SS, hold +13.9 ps at SS and +4.1 ps at FF; shift setup +60.0 ps at SS, hold +13.9 ps at SS and +4.1 ps at FF; boundary items at least +14.6 ps); the top pin sides check passes on the flow's settings | flow/signoff/README.rst, sim/README.rst; seventh tile layout; t8 run |

The open items are listed in `signoff/pending`.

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
  held net beside a routed pin given back to the router (t8 run: 33, 4
  and 0 markers in three rounds). Each round routes every changed net
  again, so new markers can appear; on the g1 databases the rounds left
  108, 11, 4 and 3 markers, and the stage fails when a round finds no
  fewer than the one before. The stage's delay cells stand up to 60 um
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
  judged by `signoff` alone, and the t8 top missed it on 127 pins (the
  shift clock nets, which the functional constraints hold at 0 so that the
  resizer skipped them, and delay cells in front of SRAM pins). The flow at
  da205bd and later repairs both; no run of it has reached sign-off yet.
- The tile's late event rises again each time a late entry becomes the
  head after one that is not late, so one stall can count many times (13
  to 17 events in the tile testbench's `sweep` run); the specification
  states this, and the late counters are an upper bound on the stalls.
- The release-port registers reach hold at FF with little setup room at
  SS, because their leaf is late against the `release_ready` budget. The
  patch stage puts their delay cells on the gate input that only the hold
  path crosses (52 cells on the t8 top); two registers of shard 7 kept
  +7.7 ps of hold at FF in the patch session against its 10 ps target.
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
  exclusion rests on that and on a hand argument, not a proof. The
  lateness sign-bit mutant is caught only by the tile's late-event
  testbench, which sign-off counts for mutants but not at a release.
- The tile's scan chains inherit phase from the clock mux by tracing; the
  top takes them from the timer in shift mode, because an AND gate stands in
  front of two of its muxes.
- The peak workload's margin is small (994 against 990 in the bench), and a
  deadline spread past about 1,250 ticks misses the target.
- The tile's DRC ran on the 36 windows that signoff draws by default, not on
  all 140.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 5% OCV, 35 ps | tile: setup +20.7 ps (SS), hold +2.2 ps (SS) and +5.5 ps (FF) after extraction; top: setup +18.3 ps (SS), hold +4.1 ps (FF); flat: setup +10.4 ps (SS), hold +4.1 ps (FF) | tile seventh layout; t8 run |
| shift clock | 10 ns, 200 ps | tile: setup +1,001 ps, hold +7.4 ps (FF); top: setup +53.0 ps (SS), hold +4.1 ps (FF), the tiles' scan pins judged; flat: setup +60.0 ps (SS), hold +13.9 ps (SS) and +4.1 ps (FF) | tile seventh layout; t8 run |
| insert throughput, peak workload | at least 990 per 1,000 cycles | 994 (bench, with the push register), 995.4 (model) | bench on 6b4c49c, runs/throughput.rst |
| refill latency | at most 8 cycles | 6 (7 or 8 when a release delays the merge) | tile's own directed test, edb044e |
| cells, first estimate | tile 24,000, top's own 15,000 | tile 38,136 and top's own 31,842 at the first synthesis, depth 48 | tile and top synthesis on edb044e |
| cells, corrected plan | tile 38,325, top's own 32,654 at depth 48; ceilings 48,000 and 30,000, a synthesized netlist up to 1.5 times | tile 38,325, top's own 32,654 synthesized | tile sign-off, seventh layout; g1 run (synthesis on cdc147e) |
| tile utilization | 58% of the L at the end | 56.6% (5,406 um2 of 9,546 um2) | tile seventh layout, own check |
| SLVT share | at most 35% per level | tile 17.2%, top 0.1% (33 cells) | tile seventh layout, own check; t8 run, own check |
| shift edge share | at most 30% of the flops | tile 25.2%, top 25.2% largest group | tile seventh layout, top placement |
| static IR drop, func | tile 0.4%, top 2.0% | tile 0.19% at the peak workload (15.47 mW); top VDD 0.964%, VSS 0.925% at 171.0 mW, each tile counted with its own run's 15.47 mW | tile seventh layout; t8 run |
| static IR drop, shift | tile 0.4%, top 2.0% | tile 0.053% VDD, 0.047% VSS at 3.53 mW; top 0.330% VDD, 0.340% VSS at 36.7 mW (own check) | tile seventh layout; t8 run |
| hold buffers | under 8% of tile cell area | 1.27% (943 buffers, both modes) | tile seventh layout, own check |
| chains | at most 320 flops, within 10% | tile 20 chains of 286 to 293 flops; top 28 own chains of 304 to 314, traced on the final database with the 160 tile chains | tile seventh layout; t8 run final chain file |
| top clock tree | port registers near the mean | port skew at most 32.5 ps in func mode at SS (limit 55.6), 412 port registers; shift scan_clk2 254 ps (limit 500); clock-pin slew at most 44.2 ps at TT (limit 60) | t8 run, sign-off of clocks |
| tile clock tree | four subtrees balanced | phase means within 10.1 ps (SS) and 6.2 ps (FF), insertion 290 to 300 ps (SS), skew in a phase at most 32.5 ps, at the tree stage | tile seventh layout, as on the sixth (reports/7_cts_clock.rpt) |
| die area | tile at most 12,730 um2, top at most 116,300 um2 | tile 12,727.8 um2 (95.040 x 133.920 um); top 116,294 um2 (386.640 x 300.780 um) | tile seventh layout; t8 run |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Python 3, and `rumur` for `make model`.

## Use

The test command that CI runs:

    $ make -j3 ci

It runs `signoff` on the RTL at both levels (lock, design, bench, coverage,
mutants),
the tile through global placement with its floorplan check, and `signoff`'s
early checks at both levels. It takes about 13 minutes on 15 cores.

`make tile-views tile-gds tile-image` takes the tile from its RTL to its GDS,
its LEF abstract with the L outline, one Liberty view a corner that serves
both modes (and shift-mode views at SS and FF, which only the top flow
reads), its netlist, parasitics and chain definitions, about 70 minutes on
8 threads (one detailed route of 36 minutes on the seventh layout).
`make top-gds top-views
top-image` then takes the top from its RTL to its merged GDS, netlist, chain
definitions and routed picture, about two and a half hours on 8 threads
(t8 run: 30 minutes to global route, one detailed route of 49 minutes,
then the setup swaps and the hold patch with three rounds of its patch
route, about 80 minutes).
`make signoff` rebuilds both
levels and runs `signoff` on each, then the project's own checks
(`own-checks`) and simulations (`shift-sim`, `xcheck-sim`, `assert-sim`); it fails while
the top's open items stand. `make model` runs the Murphi models and the
reference model's self test.
