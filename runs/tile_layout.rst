Shard tile from chains to GDS
=============================

These runs take the shard tile from its global placement through chain
stitching, the clock tree, repair at both corners, global and detailed
routing, fill and stream-out, and write its hand-off views. You repeat the
whole tile with ``make tile-views tile-gds``. Slack below is at SS with 5%
derates and 35 ps of setup uncertainty unless a corner is named.

First layout, outline from 15% growth
-------------------------------------

The outline was sized for 15% of growth from the scan netlist, as the
placement run had assumed: 100.224 x 142.560 um, an L of 10,716 um2. The
chains, the tree and global routing ran clean, but the cells grew only 3.3%
by global routing::

    tile: scan netlist 5283 um2, at the end 6075 um2, L needed 10474 um2
    cells 39102 area 5456.17 util 0.509

At 51% of the L the tile would have ended 7 points under its 58% target, so
the run was stopped before detailed routing (which had also stopped at once
on ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``, since fixed).
The growth allowance became 4%, which gives the outline below.

Second layout, 95.040 x 133.920 um
----------------------------------

================================  ==========================================
stage                             result
================================  ==========================================
floorplan                         95.040 x 133.920 um, notch 47.520 x 66.960
                                  um, L 9,546 um2
chains                            20 chains of 286 to 292 flops, five in
                                  each phase
placement, ideal clocks           WNS +18.3 ps
clock tree                        insertion 292 to 295 ps mean per phase at
                                  SS, 166 to 168 ps at FF; spread of the
                                  phase means 2.8 ps (SS) and 2.3 ps (FF);
                                  skew inside a phase at most 28 ps
repair after the tree             WNS +0.1 ps, hold -0.2 ps, 421 hold buffers
shift-mode hold                   +0.2 ps, nothing inserted
global routing                    no overflow, 38.5% of the resources;
                                  WNS -69.7 ps before repair, +6.5 ps after,
                                  hold -0.3 ps
detailed routing                  0 violations after 1,600 s on 8 threads
================================  ==========================================

The whole sign-off run on this layout (``signoff run signoff/tq_shard.toml``)
ended ``SIGNOFF FAIL`` with 21 checks passed and these failures::

    FAIL  structure    fail drivers: 20 nets with drivers that can fight ... scan_out[0], scan_out[10], ...
    FAIL  electrical   fail slew/func/SS: 41 pins over; worst _66239_/A 0.3887 ns (at most 0.32)
    FAIL  slack        fail hold/func/SS: -0.004687 ns (at least 0), scan_in[3] to u_sorter.g_cell[22].u_cell.resident_entry[25]$_DFF_P_/SI
                       fail hold/func/FF: -0.003524 ns (at least 0), mem_rdata[165] to u_refill.lane[165]$_DFFE_PP_/D; 34 of 11588 endpoints miss
    FAIL  drc          fail rule/V1.S.3: 75 of 'Min. corner-to-corner spacing between two V1 instances' ...; stock blocks have none
    FAIL  ir           fail drop/VDD: 0.931 % (at most 0.4), 6.52 mV at clkbuf_3_6__f_u_clock_mux3.clk_out
    ERROR record       runs/signoff.csv has no row for tq_shard

Its passing figures: setup +9.3 ps (func, SS), +912 ps (shift, SS); power
15.35 mW at the peak workload; 57.1% of the L (5,449 um2 of cells); bench,
gate-level simulation, equivalence, LVS, crossings, grid, coverage (lines
100%, branches 99.2%) and mutants (90% and 85%) pass.

Diagnosis and fixes, all in the third layout:

- Two drivers on every ``scan_out``. The RTL ties the chain outputs low, and
  synthesis put a buffer behind the tie cell on each. The stitcher moved the
  port to the chain's last flop but left the buffer on the old net, which
  kept the port's name, so the written netlist joined both. The stitcher now
  removes every cell left without a load behind the old net, and renames an
  old net that still has loads.
- V1 corner spacing. Every marker stands on an M5 strap column (x at 5.4 um
  steps), where the grid's M1 to M5 via stacks meet the router's V1 vias.
  The grid now has M2 rails beside the M1 rails and connects M1 to M2 and M2
  to M5, like the platform's own grid, whose blocks show no such marker.
- IR drop. 15.35 mW, nearly twice the planned 10 mW, on M1 rails alone. An
  estimate in OpenROAD on the placed tile with equal loads for every variant
  gave 0.66% for this grid, 0.38% with M2 rails, and 0.20% with M2 rails, M5
  straps at 2.7 um and M6 at 5.4 um. The last is the new grid.
- Slew. A BUFx10 driving 76 pins reached 389 ps after extraction, where the
  estimates had passed it. Repair now keeps 25% of slew margin and 20% of
  capacitance margin.
- Hold. Global routing left -0.3 ps with 15 ps of margin, and extraction
  took up to 5 ps more. The margin is now 30 ps.

Third layout
------------

The third layout ran the same outline with the new grid, margins and
stitcher (flow at 3fe9261). Global routing used 41.3% of the resources with
no overflow and read 0.0 ps setup and -0.1 ps hold after repair; detailed
routing ended with 0 violations. Sign-off's layout and timing checks on the
routed database with fill (``--only
structure,electrical,slack,ir,drc,routing,grid,placement``) gave::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.052978 ns (at least 0), u_tracker.g_slot[16].slot_state[0]$_DFF_P_/QN to u_spill_buffer.mem_wdata[29]$_DFFE_PP_/D; 135 of 11588 endpoints miss, by 3.187 ns in all
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed

==============================  =============  ============
figure                          second layout  third layout
==============================  =============  ============
IR drop, worst rail             0.96%          0.19%
DRC markers (judged rules)      75             0
slew misses                     41 pins        0
setup, func, SS                 +9.3 ps        -53.0 ps
hold, worst corner              -4.7 ps        +1.7 ps
==============================  =============  ============

The denser grid took routing resources (global usage 38.5% to 41.3%), and
the estimate at global routing read 53 ps better than the extraction. Setup
repair on the extracted wires crashed twice (signal 11 in a cell swap inside
``repair_timing -setup``, once with Vt swaps left out), so the flow now
repairs at global routing with 60 ps of setup margin instead, and keeps a
hold-only ECO on the extracted wires.

Fourth layout
-------------

The fourth layout reran global and detailed routing from the third layout's
clock tree with 60 ps of setup margin at global routing (flow at 0d2adc9).
Repair reached +18.9 ps at global routing, not the full margin, and
detailed routing ended with 0 violations after 2,685 s on 8 threads under a
shared machine. The ECO stage read -11.1 ps setup and -2.0 ps hold on its
own extraction and was stopped before its full reroute, to leave time for
sign-off. The routed database with fill, without the ECO, gave::

    PASS  placement, grid, structure, electrical, routing, drc, ir
    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.01111 ns (at least 0), u_sorter.g_cell[23].u_cell.resident_valid$_SDFF_PN0_/QN to u_sorter.g_cell[36].u_cell.travel_entry[28]$_DFF_P_/D; 2 of 11588 endpoints miss, by 0.01193 ns in all

==============================  =============  ============
figure                          third layout   fourth layout
==============================  =============  ============
setup, func, SS                 -53.0 ps       -11.1 ps
endpoints missing setup         135            2
hold, worst (FF)                +1.7 ps        +1.7 ps
setup, shift, SS                +910 ps        +910 ps
IR drop, worst rail             0.19%          0.19%
DRC markers (judged rules)      0              0
cell area                       -              5,461 um2
==============================  =============  ============

Sign-off's hold passes at every corner, while the flow's own extraction in
a two-corner session reads -2.0 ps, so the ECO stage would reroute the tile
for a miss that sign-off does not see. The remaining 11 ps on two sorter
paths is the next work, by an ECO that the crash in setup repair does not
block (sizing by hand on the two paths).

Fifth layout
------------

The fifth layout rebuilt the tile from its current RTL (the late-event fix
of 526b64f) with the flow at b3eac4d: the hold ECO routes both modes'
buffers in one pass, and a new stage swaps the data cells of each path
that misses setup to SLVT on the extracted wires. Global routing read
-0.9 ps and +14.5 ps after repair, detailed routing ended with 0
violations after 2,873 s on 8 threads, and the ECO stages printed::

    tile: func mode on 9_route, worst slack -4.4 ps, hold -3.7 ps
    tile: shift mode ECO, worst slack 939.4 ps, hold -4.1 ps
    tile: setup ECO on 9_eco_shift, worst slack -2.4 ps, total -2.4 ps
    tile: setup ECO pass 1 swapped 9 cells, worst slack 21.6 ps

The same swap stage, tried first on the fourth layout's routed database,
took -11.1 ps to +8.1 ps with 11 swaps. The whole sign-off run
(``signoff run signoff/tq_shard.toml --record``) gave::

    FAIL  lvs          fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
    FAIL  slack        fail hold/func/FF: -0.004548 ns (at least 0), mem_rdata[208] to u_refill.lane[208]$_DFFE_PP_/D; 26 of 11590 endpoints miss
                       fail hold/shift/FF: -0.001984 ns, mem_rdata[208] to u_refill.lane[208]$_DFFE_PP_/D; 8 endpoints miss
    FAIL  routing      fail rules/Min_Area/M2: 13877 ...
                       note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          fail rule/V1.M2.EN.2: 11104 of 'enclosure of V1 by M2 on one side : 5nm' ...
    SIGNOFF FAIL tq_shard (not signed off): 22 passed; failed: routing, drc, lvs, slack, record

Setup passed at every corner (+21.6 ps at SS) for the first time, and
power (15.46 mW), IR (0.19%), gate-level simulation, equivalence,
structure, electrical and coverage passed.

Diagnosis and fixes (flow at 6a5ec22 and c82c6c2):

- Lost patches. The hold and swap stages wrote their databases after
  ``extract_parasitics``, which drops the router's patches, so the DEF, the
  GDS and the router's own check lost every minimum-area patch. The stages
  now copy a database that they don't change, write a rerouted one before
  extracting, and choose the swaps in a timed session and apply them in a
  session without extraction.
- Hold. The functional ECO inserted 21 buffers with 5 ps of margin, and the
  shift stage's reroute of every net then took up to 8 ps from the SRAM
  read-data paths into the refill lanes. The margin is now 15 ps.

==============================  =============  ============
figure                          fourth layout  fifth layout
==============================  =============  ============
setup, func, SS                 -11.1 ps       +21.6 ps
hold, worst (FF)                +1.7 ps        -4.5 ps
router markers after routing    0              0
sign-off routing markers        0              20,000+
cell area                       5,461 um2      5,368 um2
SLVT share                      17.5%          17.3%
==============================  =============  ============

Sixth layout
------------

The sixth layout reran the ECO stages on the fifth layout's routed
database (flow at c82c6c2, whose ECO margins are in picoseconds, see
below). The functional ECO inserted 1,190 hold buffers
(+1.6% of cell area), the shift stage routed every net again with 0
violations, and the swap stage chose 12 SLVT swaps::

    tile: shift mode ECO, worst slack 912.7 ps, hold 10.7 ps
    tile: setup ECO on 9_eco_shift, worst slack 1.7 ps, total 0.0 ps
    tile: setup ECO pass 1 swapped 12 cells, worst slack 5.4 ps
    tile: applied 12 lines of 9_eco_setup.swaps.tcl

The fifth layout's functional ECO had inserted only 21 buffers, and a
rerun with the margin raised from 0.005 to 0.015 inserted the same 21 and
ended at the same +0.105 ps. repair_timing reads its margins in the
libraries' time unit, which is the picosecond on this platform, so those
margins were 5 and 15 femtoseconds. With 15 the stage reached +15.0 ps.
The settings of every earlier stage (``tile_setup_margin`` 0.010,
``tile_route_setup_margin`` 0.060, ``tile_hold_margin`` 0.030) share the
mistake and are still as they were, so the tile's repairs before routing
ran without margin. They stay so in this layout, because a change there
rebuilds the tile from its floorplan.

The whole sign-off run (``signoff run signoff/tq_shard.toml --record``)
passed every check but two, and those failed only on pending rows that
the run had made stale::

    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row tq_shard:slack:setup/func/SS: remove the row
    FAIL  record       fail pending/*: nothing fails under the pending row tq_shard:record: remove the row
    figures: ... cell_area_um2=5453.6 power_mw=15.499 setup_slack_ns=0.006493 hold_slack_ns=0.008211
    SIGNOFF FAIL tq_shard (not signed off): 25 passed; failed: slack, record

==============================  =============  ============
figure                          fifth layout   sixth layout
==============================  =============  ============
setup, func, SS                 +21.6 ps       +6.5 ps
hold, func, worst corner        -4.5 ps (FF)   +8.2 ps (SS)
hold, shift, worst corner       -2.0 ps (FF)   +10.7 ps (FF)
setup, shift, SS                +940 ps        +913 ps
sign-off routing markers        20,441         0
DRC markers (judged rules)      12,229         0
LVS (GDS against database)      7 missing      pass
IR drop, worst rail             0.19%          0.19%
power, peak workload            15.46 mW       15.50 mW
hold buffers, cell area share   0.61%          2.17%
SLVT share                      17.3%          16.8%
cell area                       5,368 um2      5,454 um2
utilization of the L            56.2%          57.1%
==============================  =============  ============

The own checks on the sixth layout: hold buffers 1,621 (2.17%, under 8%),
SLVT 16.8%, utilization 57.1% of the L, shift phases 24.7 to 25.2%, the
shift simulation through all 20 chains (the longest 293 flops), the
four-state reset simulation (10 control outputs known for 400 cycles) and
the shift-mode IR drop (3.55 mW at TT, VDD 0.046%, VSS 0.043%) pass.

With those rows removed from ``signoff/pending``, the whole run on the same
layout (``signoff run signoff/tq_shard.toml --record``, RTL at 6b4c49c)
gave::

    PASS  lvs          7 of 7 items passed
    PASS  slack        31 of 31 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 140 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 11 (all): rtl/tq_shard.sv:404: block_lateness[19] stuck at 1 in '!block_lateness[DEADLINE_W-1]', in the logic of block_late
            note: survivor 106 (control): rtl/tq_sorter.sv:74: '!(copy && zone[i-1])' stuck at 1, in the logic of u_sorter.feed_valid
    figures: ... cell_area_um2=5453.6 power_mw=15.499 setup_slack_ns=0.006493 hold_slack_ns=0.008211
    SIGNOFF PASS tq_shard: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are the tile's row in ``runs/signoff.csv``. DRC ran on the 36
windows that signoff draws by default, not on all 140.

Seventh layout, repair margins in picoseconds
---------------------------------------------

The seventh layout rebuilt the tile from synthesis with the repair margins
before routing written in picoseconds, the unit repair_timing reads on this
platform. Each repair stage now prints the margins as repair_timing takes
them (``sta::time_ui_sta``)::

    tile: clock tree repair margins: setup 10.0 ps, hold 10.0 ps
    tile: shift mode repair margins: setup 0.0 ps, hold 10.0 ps
    tile: global route repair margins: setup 60.0 ps, hold 10.0 ps

The ECO stage prints its own line (setup 10 ps, hold 15 ps) only when it
repairs, and it did not repair in this layout.

Every margin of both flows was read for the same mistake: the tile's
``repair_design`` margins (percent), ``repair_timing`` in place, clock tree,
shift and global-route stages, the ECO's hold and setup margins, the swap
stage's margin and ``-slack_max``, and the top's ``setup_margin`` and
``hold_margin``, ``repair_design`` margins, the ECO rounds' targets, the
setup guards of the ECO and patch stages and the swap stage's margins. The
tile's three margins before routing were the only ones in the wrong unit.
The tile ECO's hold repair also took ``tile_setup_margin`` as its setup
margin, so it too had run with 0.01 ps and now keeps 10 ps.

A first attempt with a hold margin of 30 ps was stopped at the start of
detailed routing. The clock tree stage found 6,298 hold endpoints and
inserted 6,566 hold buffers, and the global-route stage ended at
+31.6 ps of setup with 8,077 hold buffers in all::

    hold_buffers: FAIL hold_buffers: 8077 hold buffers of 588.8 um2, 9.94% of the cell area (under 8%)
    utilization: FAIL utilization: 46015 cells, 5926.4 um2, 62.1% of the L (target 58% within 2 points)

On the sixth layout hold had moved by 3.8 ps from the global routes to the
extracted wires (+0.1 to -3.7 ps), and the ECO on the extracted wires keeps
its own 15 ps, so the hold margin before routing is 10 ps. The setup
margins are 10 ps after the tree and 60 ps on the global routes.

With these margins the functional ECO found hold at +2.3 ps on the
extracted wires, so neither ECO stage inserted a buffer or routed again,
and the swap stage found nothing under its 3 ps::

    tile: func mode on 9_route, worst slack 20.7 ps, hold 2.3 ps
    tile: shift mode on 9_eco_func, worst slack 999.7 ps, hold 7.4 ps
    tile: setup ECO swapped 0 cells, worst slack 20.7 ps, total 0.0 ps

Repairs at each stage (counts from the stage logs):

==================================  ==========================  ==========================
stage                               sixth layout                seventh layout
==================================  ==========================  ==========================
placement                           782 buffers                 782 buffers
clock tree                          428 hold buffers            893 hold buffers
shift mode                          0                           0
global route                        17 buffers, 3 hold buffers  25 buffers, 50 hold buffers
functional ECO (extracted wires)    1,190 hold buffers          none needed
shift ECO                           full reroute                none needed
setup ECO                           12 SLVT swaps               none needed
detailed routes                     2                           1
==================================  ==========================  ==========================

The whole sign-off run (``signoff run signoff/tq_shard.toml -j 8
--record``, flow at 4a0d789, RTL at 6b4c49c, with the tile's late-event
testbench) gave::

    PASS  slack        30 of 30 items passed, 260 s
    PASS  routing      ...
    PASS  drc          ...
            note: the deck ran on 36 of the die's 140 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 837 s
            note: survivor 106 (control): rtl/tq_sorter.sv:74: '!(copy && zone[i-1])' stuck at 1, in the logic of u_sorter.feed_valid
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tq_shard: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
figure                          sixth layout    seventh layout
==============================  ==============  ==============
setup, func, SS                 +6.5 ps         +20.7 ps
setup TNS, func                 0               0
hold, func, SS                  +8.2 ps         +2.2 ps
hold, func, FF                  +10.7 ps        +5.5 ps
setup, shift, SS                +913 ps         +1,001 ps
hold, shift, SS                 +33.0 ps        +15.1 ps
hold, shift, FF                 +10.7 ps        +7.4 ps
router violations, DRC          0, 0            0, 0
IR drop, worst rail             0.19%           0.19%
power, peak workload            15.50 mW        15.47 mW
placed cells                    39,547          38,877
hold buffers, cell area share   1,621, 2.17%    943, 1.27%
SLVT share                      16.8%           17.2%
cell area                       5,454 um2       5,406 um2
utilization of the L            57.1%           56.6%
die area                        12,727.8 um2    12,727.8 um2
==============================  ==============  ==============

The functional hold minimum at SS and FF now lies on ``scan_in`` into the
scan inputs of sorter and spill buffer flops, whose budget counts from the
mean clock arrival with 0 ps outside. At the top those pins are driven from
the top's ``scan_in`` ports, which functional mode holds at 0, so these
paths are timed only in shift mode there. The worst register-to-register
hold in functional mode is +7.4 ps at FF (from the tracker's
``slot_deadline[11]``).

The own checks on the seventh layout: hold buffers 943 (1.27%, under 8%),
SLVT 6,670 of 38,877 cells (17.2%), utilization 56.6% of the L, shift
phases 24.7 to 25.2% and all 5,795 flops behind a shift-clock mux, and 20
chains of 286 to 293 flops covering all 5,795 scan flops pass. The tile's
views were written afterwards with the views of both modes (see the record
of the tile timing views). DRC ran on the 36 windows that signoff draws by
default, not on all 140.

Eighth layout, partial refills
------------------------------

The eighth layout rebuilt the tile from synthesis for the partial-refill
RTL (1258fa2), with the seventh layout's floorplan, pins and repair margins
(flow at 97e3103, 8 threads). The outline is now a setting
(``tile_outline``), because the floorplan used to size it from the netlist
and the larger netlist had grown it to 96.768 x 138.240 um in a first
placement run. With the frozen outline the pins stand exactly where they
stood on the seventh layout::

    tile: scan netlist 5464 um2, at the end 5682 um2, 59.5% of the L (target 58%)
    tile: outline 95.040 x 133.920 um, notch 47.520 x 66.960 um at the lower left, L 9546 um2

Three versions of the RTL were placed first, each from synthesis. The
placed slack and the synthesized area moved more with the synthesis mapping
than with the logic itself:

=================================================  =========  ==========  ===========
RTL                                                synthesis  placed WNS  L at the end
                                                   (um2)      (ps)        (estimate)
=================================================  =========  ==========  ===========
keep line by a 30-way mux, reserves looked up      4,979.1    +2.2        59.0%
after the compaction decision (873bc03)
the same with the reserves from registered state   5,213.9    +19.0       61.6%
(591ea55)
keep line from the spill's first deadline, with    5,103.1    -4.1        60.3%
the reserves of 591ea55
keep line from the spill's first deadline, with    5,027.9    +10.9       59.5%
the reserves of 873bc03 (1258fa2, built)
=================================================  =========  ==========  ===========

The worst placed paths of the built version run from the sorter into the
spill buffer's words (+10.9 ps) and through the release decision into the
cells (+28.8 ps, against +91.1 ps on the seventh layout), whose fan-out tree
is slower at 59.5% of the L than at 56.6%.

The stages, seventh layout against the eighth (``tile:`` lines of each
stage's log):

==========================  ====================  ====================
stage                       seventh layout        eighth layout
==========================  ====================  ====================
placement, WNS              +72.6 ps              +10.9 ps
clock tree, after repair    +14.7 ps              -2.6 ps
global route, routed        -4.1 ps               -31.7 ps
global route, repaired      +59.6 ps              +57.8 ps
detailed route              0 violations          0 violations, 58 min
ECO on the route            none needed           none needed (setup
                                                  +37.3 ps, hold 7.5 ps)
==========================  ====================  ====================

Sign-off (whole run with ``--record``)::

    SIGNOFF PASS tq_shard: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
figure                          seventh layout  eighth layout
==============================  ==============  ==============
setup, func, SS / TT / FF       +20.7 ps        +37.3 / +173.4 /
                                                +230.1 ps, TNS 0
hold, func, SS / TT / FF        +2.2 / +5.5 /   +12.4 / +11.2 /
                                +5.5 ps         +6.9 ps
setup, shift, SS / TT / FF      +1,001 ps       +966.6 / +1,066.9 /
                                                +1,120.6 ps
hold, shift, SS / TT / FF       +15.1 / +15.0   +18.6 / +12.6 /
                                / +7.4 ps       +7.5 ps
router violations, DRC          0, 0            0, 0
IR drop, VDD / VSS              0.191 / 0.178%  0.315 / 0.233%
power, workload window          15.47 mW        16.08 mW
                                (whole run)
placed cells                    38,877          41,373
hold buffers, cell area share   943, 1.27%      935, 1.20%
SLVT share                      17.2%           11.1%
cell area                       5,406 um2       5,692.9 um2
utilization of the L            56.6%           59.6%
chains                          20, 286 to 293  20, 291 to 313
die area                        12,727.8 um2    12,727.8 um2
==============================  ==============  ==============

The bench figures in this run were 998 inserts per 1,000 cycles at a
deadline spread of 1,024 ticks and 999 at 4,096 ticks. The functional hold
minimum at FF lies on ``mem_rdata[16]`` into the refill buffer, and the
setup minimum at SS runs from ``over_room`` into a sorter cell. The worst
IR node moved to a clock buffer of phase 3 at the tile's right edge
(93.5, 68.3 um), which is why the drop rose more than the power. It stays
under the tile's share of 0.4%.

Own checks on the eighth layout: hold buffers 935 (1.20%, under 8%), SLVT
4,583 of 41,373 cells (11.1%), utilization 59.6% of the L (within 2 points
of 58%, with 0.4 points to spare), shift phases 24.4 to 26.1% with every
flop behind a shift-clock mux, and 20 chains of 291 to 313 flops covering
all 5,979 scan flops. These ran on the tile with the release 1.0 top beside
it, whose chain check fails until the top is rebuilt on this tile. DRC ran
on the 36 windows that signoff draws by default, not on all 140.

On the eighth layout's final netlist the shift simulation passed through
all 20 chains (``SHIFT PASS: tq_shard, 20 chains``, longest 313), the
four-state reset simulation passed (``XCHECK PASS: tq_shard, 10 control
outputs known for 400 cycles after the reset``), and the shift-mode IR check
gave 3.596 mW with VDD 0.077% and VSS 0.057% (limit 0.4%), its worst node at
the same clock buffer as in functional mode.
