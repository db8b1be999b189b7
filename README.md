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

**Not signed off.** The RTL of both levels is complete and not yet frozen.
The shard tile runs from synthesis to GDS and hand-off views with the
project's own scripts; the top runs from synthesis to global routing.

What is closed and what is open, with the run behind each figure:

| item | state | run |
|---|---|---|
| tile layout to GDS | routed with 0 router violations, GDS and views written | tile second layout (views), fourth layout routed at 0d2adc9 (runs/tile_layout.rst) |
| tile sign-off (whole run) | second layout: `SIGNOFF FAIL` on structure, electrical, slack, drc, ir, record; 21 checks pass (bench, gate-level simulation, equivalence, LVS, crossings, coverage, mutants among them) | runs/tile_layout.rst |
| tile sign-off, layout checks | third layout: placement, grid, structure, electrical, routing, IR (0.19%), DRC (0 markers) and hold pass; setup misses by 53 ps at SS on 135 endpoints | runs/tile_layout.rst |
| tile sign-off, layout checks, fourth layout | all pass but setup: -11.1 ps at SS on 2 sorter endpoints (was -53 ps on 135) | runs/tile_layout.rst |
| top layout | open: placed, clock tree built and repaired (-64 ps, hold -3.6 ps); global routing leaves 5,159 overflow, so no detailed routing, GDS or top sign-off yet | runs/top_layout.rst |
| RTL | bench passes all 12 runs; coverage 100% of lines and branches at both levels; mutants caught: tile 28 of 30 and 19 of 20 in control logic, top 30 of 30 and 19 of 20 (signoff --only lock,design,bench,coverage,mutants at 526b64f); the tile's late-event fix (526b64f) came after the tile layouts above, so those layouts hold the RTL before it | |
| RTL freeze | not declared | |
| own checks | hold buffers, SLVT, chains, phases, utilization, channels, flat timing (flow/signoff), shift and four-state simulations (sim/): written and each seen to fail on a bad input; tile figures below; top pending its final layout | flow/signoff/README.rst, sim/README.rst |

The open items are listed in `signoff/pending`.

## Known weaknesses

- The top's insert steering reaches the eight shard queues along the spine
  in the cycle after the window check, which costs -619 ps placed and -56 ps
  after repair. A register on the pushed entry would end it.
- The top's global routing overflows where the lower row's write-data pins
  meet the notch edge, and cells over the tiles get no M7 capacity from the
  router. Neither cause is found yet.
- Mutants still surviving (listed with their reasons in runs and the
  bench): the stored-block late event (tile, only a few cycles from the
  head's own event), slot 8's refilling state read as free, one outer
  sorter feed gate, and one `slot_store` condition at the top.
- The tile's scan chains inherit phase from the clock mux by tracing; the
  top takes them from the timer in shift mode, because an AND gate stands in
  front of two of its muxes.
- The peak workload's margin is small (991 against 990), and a deadline
  spread past about 1,250 ticks misses the target.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 5% OCV, 35 ps | tile: setup -11.1 ps (2 endpoints), hold +1.7 ps (FF) after extraction; top: -64 ps after repair, before routing | tile fourth layout, top repair |
| shift clock | 10 ns, 200 ps | tile: setup +910 ps, hold +1.7 ps | tile fourth layout |
| insert throughput, peak workload | at least 990 per 1,000 cycles | 991 (bench), 995.4 (model) | runs/throughput.rst |
| refill latency | at most 8 cycles | 6 (7 or 8 when a release delays the merge) | tile's own directed test, edb044e |
| tile cells | planned 24,000, ceiling 48,000 | 38,775 synthesized | tile synthesis, 418b7d1 |
| top's own cells | planned 15,000, ceiling 30,000 | 31,949 synthesized (limit for a synthesized netlist 45,000) | top synthesis, 418b7d1 |
| tile utilization | 58% of the L at the end | 57.2% (5,461 um2 of 9,546 um2) | tile fourth layout, own check |
| SLVT share | at most 35% per level | tile 17.5%; top 0% after repair | tile fourth layout, top repair, own check |
| shift edge share | at most 30% of the flops | tile 25.2%, top 25.2% largest group | tile second layout, top placement |
| static IR drop | tile 0.4%, top 2.0% | tile 0.19% at the peak workload; top 1.11% estimated at placement on the planned tile size | tile third and fourth layouts, top floorplan |
| hold buffers | under 8% of tile cell area | 0.84% (631 buffers, both modes) | tile fourth layout, own check |
| chains | at most 320 flops, within 10% | tile 286 to 292, top 304 to 311 (shortest 92% of the longest) | tile and top stitching |
| tile clock tree | four subtrees balanced | phase means within 2.8 ps (SS), skew in a phase at most 28 ps | tile second layout |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Python 3, and `rumur` for `make model`.

## Use

The test command that CI runs:

    $ make -j3 ci

It runs `signoff` on the RTL at both levels (lock, design, bench, mutants),
the tile through global placement with its floorplan check, and `signoff`'s
early checks at both levels. It takes about 8 minutes on 15 cores.

`make tile-views tile-gds tile-image` takes the tile from its RTL to its GDS,
its LEF abstract with the L outline, one Liberty view a corner, its netlist,
parasitics and chain definitions, about an hour on 8 threads. `make
top-groute` takes the top as far as it goes now. `make signoff` rebuilds both
levels and runs `signoff` on each, then the project's own checks
(`own-checks`) and simulations (`shift-sim`, `xcheck-sim`); it fails while
the top does not route. `make model` runs the Murphi models and the
reference model's self test.
