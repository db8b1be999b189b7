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
passed` on its seventh layout (flow at 4a0d789, RTL at 6b4c49c), rebuilt
from synthesis with its repair margins in picoseconds, the unit that
repair_timing reads. Its views now serve both modes, so sign-off can time
shift mode into the tiles at the top. The top has not been rebuilt on
this tile yet. Its latest whole sign-off run (g1 run, flow at 8ab3bd6, on
the sixth tile layout's views) gave
`SIGNOFF OPEN elbaite_tq (not signed off): 26 passed; open: placement, macros, constrained`.
Setup at SS is +15.6 ps, hold +2.5 ps (FF), shift-mode setup +237.8 ps
and hold +6.8 ps (FF). A scratch run of sign-off's timing checks on the g1
top with the new tile views and the top's stopped clocks held low passed
constrained, 19 of 19 items (runs/tile_views.rst), so only the macro
overlap and check_placement rows remain open as limits of `signoff` for an
L-shaped block (`tool:` rows in `signoff/pending`, each with an own check
standing in). The project's own flat timing of the g1 netlists passes in
both modes at both corners (functional setup +9.0 ps and hold +8.5 ps at
SS, hold +6.8 ps at FF; shift setup +248.0 ps and hold +16.4 ps at SS,
hold +6.8 ps at FF). RTL freeze is declared at commit cdc147e. The top's
die is 386.640 x 300.780 um, 116,294 um2, and the tile's 95.040 x 133.920
um, 12,727.8 um2.

The next whole run rebuilds the top from synthesis on the seventh tile
layout with the current flow, which repairs hold on the global routes and
only patches after routing, and runs `signoff` on it, flat timing and every
own check. That flow's trial on the g1 databases closed its patch route
but left 105 markers in the router's check of the merged database (h1,
runs/top_hold.rst), which come first.

![routed top, tiles and notch SRAMs](doc/images/elbaite_tq_routed.png)

What is closed and what is open, with the run behind each figure:

| item | state | run |
|---|---|---|
| tile sign-off | `SIGNOFF PASS tq_shard: 27 passed` on the seventh layout: setup +20.7 ps at SS (TNS 0), hold +2.2 ps at SS and +5.5 ps at FF; shift setup +1,001 ps, hold +7.4 ps at FF; 0 router violations, drc passed, IR 0.19% at 15.47 mW; recorded in runs/signoff.csv | seventh layout, flow at 4a0d789, RTL at 6b4c49c, whole sign-off run with `--record` (runs/tile_layout.rst) |
| tile layout to GDS | one detailed route with 0 router violations; repair margins before routing in ps (setup 10 ps, 60 ps on the global routes, hold 10 ps), so the ECO stages found nothing to mend on the extracted wires (func hold +2.3 ps, shift hold +7.4 ps); fill, GDS, LEF abstract with the L outline, Liberty views of both modes a corner (each checked for both modes' arcs), netlist, chain file | seventh layout |
| top layout to GDS | LVT taps in every row, notch leaf buffers inside their notch regions, port registers balanced at the tree stage at both corners, tiles balanced to their views' clock latency, shift clocks balanced to the tiles (group 2 with the fabric mux), global route without overflow, detailed route; ECO stages on the extracted wires with placement estimates for new nets, the tile views derated for hold as flat timing sees them, shift-mode tile views in the shift stage, strong drivers for 34 tile outputs and 83 input buffers, shift hold cells kept off functional setup paths, every net routed again, five shift-mode delay rounds, threshold swaps for setup to a 15 ps margin (138 SLVT cells); a shift-mode hold patch on the final wires (100 delay cells on free sites, their 179 nets routed alone around the other nets held as they are, the router's check on the merged database and keep-outs, three rounds to 0 markers); fill, GDS merged with the tile's, 188 chain definitions; 141,338 instances with fill | g1 run, flow at 8ab3bd6 (runs/top_layout.rst) |
| top sign-off | open: `SIGNOFF OPEN elbaite_tq (not signed off): 26 passed; open: placement, macros, constrained` on the g1 top (sixth tile layout's views); passed lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, grid, routing, power (171.3 mW), ir, drc (258 rules), lvs, corners, parasitics, sdc, exceptions, electrical, slack (setup +15.6 ps at SS, hold +2.5 ps at FF; shift setup +237.8 ps at SS, hold +6.8 ps at FF), clocks, levels, goals. With the tile views of both modes and the stopped clocks held low, constrained passes 19 of 19 in a scratch run of the timing checks on the same top; macros and placement stay open (limits of the check for an L-shaped block) | g1 run, whole sign-off run with `--record`; runs/tile_views.rst |
| RTL | bench passes all 12 runs at both levels and the tile's late-event testbench its 2 runs; coverage 100% of lines and branches at both levels; mutants caught: tile 30 of 30 and 19 of 20 in control logic (survivor 106, a state that the spill rules exclude, asserted never to occur by `make assert-sim`, 12 of 12 runs pass), top 30 of 30 and 20 of 20 | tile: whole sign-off run, seventh layout; top: signoff --only lock,design,bench and --only coverage on d63e33f with the testbench files of c1bf054; make assert-sim on 1a6a689 |
| RTL freeze | declared at cdc147e | |
| hand-off views | `make handoff` writes the top's GDS, LEF abstract, Liberty of each corner (functional, and shift at SS and FF), ports-only SDC, netlists and SPEF of both levels, 188 chain definitions, databases and the IR results of both modes with their activity, and reads every view back; built from the g1 top: 51 files, 18 read-backs pass | runs/handoff.rst, doc/integration.rst |
| own checks | tile: hold buffers (943, 1.27%), SLVT (17.2%), utilization (56.6% of the L), shift phases (24.7 to 25.2%), chains (20, 286 to 293 flops), shift simulation (20 chains), four-state reset simulation and shift-mode IR (VDD 0.053%, VSS 0.047% at 3.53 mW) pass on the seventh layout; top: SLVT (138 of 43,793 cells, 0.3%), shift phases (24.6 to 25.4%), channels (2.040 and 2.232 um), notch overlap (0 on the tiles' L bodies, 59,545 instances in the notches), chains (28 own and 160 tile chains, longest 314, shortest 286, 91.1% of it), shift simulation (188 chains), four-state reset simulation and shift-mode IR (VDD 0.329%, VSS 0.338%) pass on the g1 top; flat timing passes in both modes at both corners (functional setup +9.0 ps at SS, hold +8.5 ps at SS and +6.8 ps at FF; shift setup +248.0 ps at SS, hold +16.4 ps at SS and +6.8 ps at FF, boundary items judged in both modes); the top pin sides check passes on the flow's settings and on the g1 top | flow/signoff/README.rst, sim/README.rst; seventh tile layout; g1 run |

The open items are listed in `signoff/pending`.

## Known weaknesses

- Flat timing's boundary items (`own-flat-timing`) read the worst path of
  each endpoint within 50 ps of slack and keep those that cross a tile
  pin; a crossing path that is not its endpoint's worst is not seen there
  (its endpoint's worst path is judged over the whole design). A search
  through every tile pin had not ended after 40 minutes in shift mode.
- The top's patch stage (`flow/top/patch.tcl`, `flow/top/patch_route.tcl`)
  routes its changed nets around the other nets held as special wiring.
  The router does not keep corner spacing to special wiring, so the stage
  checks the merged database with the router's own check and routes again
  with keep-outs (three rounds on the g1 run); sign-off's routing and drc
  checks failed on six corner spacings before that check was added. The
  stage's delay cells stand up to 60 um from their pins, placed by the
  flow's own site search, since the legalizer takes the tiles out.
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
- Flat timing of the g1 top read 874 ps of slew at the first cell behind
  `high_water[5]` of shard 7, whose net feeds all eight tiles from one
  inverter, where the tile view's scalar margins see none. The top's
  constraints now set a 320 ps transition limit on the whole design, which
  the g1 top was not built with.
- The tile's late event rises again each time a late entry becomes the
  head after one that is not late, so one stall can count many times (13
  to 17 events in the tile testbench's `sweep` run); the specification
  states this, and the late counters are an upper bound on the stalls.
- The top flow now repairs hold in both modes by delay cells on the global
  routes and only patches after detailed routing (runs/top_hold.rst). Its
  trial on the g1 run's databases (h1) reached shift hold of +23.1 ps at SS
  and -3.0 ps at FF on the route, against -67.0 and -102.5 ps on g1's, and
  functional hold of +0.4 ps at FF after 24 patch cells. Its first patch
  route stopped on three M2 shorts at slew buffers placed under held M2
  wires; with those buffers on fully clear sites the second closed with 0
  violations, but the router's check on the merged database then found 105
  markers (91 corner spacings), 14 of them between routed nets, mostly
  along the slew buffers' long nets. No top database of this flow has been
  merged, timed or signed off yet. The g1 top, whose figures this
  README quotes, was built by the earlier flow, whose shift ECO routed
  every net again and whose hold cells on four of shard 6's and 7's event
  outputs cost about 190 ps of functional setup, mended by 364 threshold
  swaps.
- The release-port registers of shard 3 reach hold at FF with only 52 to
  59 ps of setup at SS, because their leaf is late against the
  `release_ready` budget; the h1 trial's setup guard keeps delay cells off
  them.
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
| core clock | 1.111 ns at SS, 5% OCV, 35 ps | tile: setup +20.7 ps (SS), hold +2.2 ps (SS) and +5.5 ps (FF) after extraction; top: setup +15.6 ps (SS), hold +2.5 ps (FF); flat: setup +9.0 ps (SS), hold +6.8 ps (FF) | tile seventh layout; g1 run (on the sixth tile layout) |
| shift clock | 10 ns, 200 ps | tile: setup +1,001 ps, hold +7.4 ps (FF); top: setup +237.8 ps (SS), hold +6.8 ps (FF) (the tiles' scan pins not judged at the top in that run); flat: setup +248.0 ps (SS), hold +16.4 ps (SS) and +6.8 ps (FF), the tiles' scan pins included | tile seventh layout; g1 run |
| insert throughput, peak workload | at least 990 per 1,000 cycles | 994 (bench, with the push register), 995.4 (model) | bench on 6b4c49c, runs/throughput.rst |
| refill latency | at most 8 cycles | 6 (7 or 8 when a release delays the merge) | tile's own directed test, edb044e |
| cells, first estimate | tile 24,000, top's own 15,000 | tile 38,136 and top's own 31,842 at the first synthesis, depth 48 | tile and top synthesis on edb044e |
| cells, corrected plan | tile 38,325, top's own 32,654 at depth 48; ceilings 48,000 and 30,000, a synthesized netlist up to 1.5 times | tile 38,325, top's own 32,654 synthesized | tile sign-off, seventh layout; g1 run (synthesis on cdc147e) |
| tile utilization | 58% of the L at the end | 56.6% (5,406 um2 of 9,546 um2) | tile seventh layout, own check |
| SLVT share | at most 35% per level | tile 17.2%, top 0.3% (138 cells) | tile seventh layout, own check; g1 run, own check |
| shift edge share | at most 30% of the flops | tile 25.2%, top 25.2% largest group | tile seventh layout, top placement |
| static IR drop, func | tile 0.4%, top 2.0% | tile 0.19% at the peak workload (15.47 mW); top VSS 0.95%, VDD 0.85% at 171.3 mW, each tile counted with its own run's 15.5 mW | tile seventh layout; g1 run |
| static IR drop, shift | tile 0.4%, top 2.0% | tile 0.053% VDD, 0.047% VSS at 3.53 mW; top 0.329% VDD, 0.338% VSS at 36.9 mW (own check) | tile seventh layout; g1 run |
| hold buffers | under 8% of tile cell area | 1.27% (943 buffers, both modes) | tile seventh layout, own check |
| chains | at most 320 flops, within 10% | tile 20 chains of 286 to 293 flops; top 28 own chains of 304 to 314, traced on the final database with the 160 tile chains | tile seventh layout; g1 run final chain file |
| top clock tree | port registers near the mean | port skew at most 39.4 ps in func mode at SS (limit 55.6), 412 port registers; shift scan_clk2 261 ps (limit 500); clock-pin slew at most 44.9 ps at TT (limit 60) | g1 run, sign-off of clocks |
| tile clock tree | four subtrees balanced | phase means within 10.1 ps (SS) and 6.2 ps (FF), insertion 290 to 300 ps (SS), skew in a phase at most 32.5 ps, at the tree stage | tile seventh layout, as on the sixth (reports/7_cts_clock.rpt) |
| die area | tile at most 12,730 um2, top at most 116,300 um2 | tile 12,727.8 um2 (95.040 x 133.920 um); top 116,294 um2 (386.640 x 300.780 um) | tile seventh layout; g1 run |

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
definitions and routed picture. The g1 run took about three hours on 8
threads with the earlier flow; the current flow routes once (about 52
minutes on the h1 trial) and then patches.
`make signoff` rebuilds both
levels and runs `signoff` on each, then the project's own checks
(`own-checks`) and simulations (`shift-sim`, `xcheck-sim`, `assert-sim`); it fails while
the top's open items stand. `make model` runs the Murphi models and the
reference model's self test.
