Release run (release 1.1)
=========================

The release 1.1 run is ``make signoff`` in a clean checkout of main, on 8
threads, with the build folder a link to an empty folder outside the
checkout. It decided release 1.1.

What was run
------------

1. A clean clone of main at 19a1fa8, ``build/`` a link to an empty folder.
   The tile's build folder of its eighth layout (the landed whole run,
   RTL at 1258fa2, flow at 97e3103) was copied into it, as the closure
   plan splits the whole run at the level boundary. ``make tile-gds
   tile-views`` took every tile stage as built (the content stamps
   matched) and wrote the tile's LEF abstract and its five Liberty views
   again; each came out byte for byte the same as the signed-off views, and
   the tile's SPEF differs only in its date line.
2. ``make top-gds top-views top-image NUM_CORES=8`` built the top from its
   RTL in the empty top folder, 14:24 to 16:20 (1 h 56 min). The checkout
   was moved to 3c33e9b while the detailed route ran, before the setup
   ECO's stamp was taken, so the setup ECO ran with the input-port margin
   (runs/top_layout.rst, t11).
3. ``make signoff NUM_CORES=8`` gave ``SIGNOFF PASS tq_shard`` and
   ``SIGNOFF FAIL elbaite_tq (not signed off): 26 passed; failed:
   electrical; open: placement, macros``: 13 scan-enable pins over the slew
   limit behind the patch's own slew buffer (runs/top_layout.rst, the
   release 1.1 top's first build). The run was stopped in its own checks.
4. The checkout was moved to ea143d3, which changes the setup ECO's and
   the patch's slew repair, and ``make signoff NUM_CORES=8`` was run again,
   17:42 to 19:53 (2 h 11 min). It ran the tile's sign-off, rebuilt the top from
   its setup ECO on (the earlier stages' stamps matched), ran the top's
   sign-off, the own checks and the simulations.

Sign-off
--------

::

    SIGNOFF PASS tq_shard: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN elbaite_tq (not signed off): 27 passed; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clean checkout, which has no
locked files beside it to compare; ``signoff lock`` in the project's own
checkout prints ``LOCK PASS``. The record check passed (21 of 21 items):
runs/signoff.csv held the t11 run's bench and power figures and release
1.0's others, each within 2%.

Excerpt of the top's run (seconds are the run's clock)::

    OPEN  placement    3 of 4 items passed, 224 s
            error legal: check_placement gave no verdict [...] [open: tool: ...]
    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 229 s
    OPEN  macros       10 of 11 items passed, 343 s
            fail overlap: 59697 overlaps: g_shard[0].u_shard and g_shard[0].u_spill_ram.u_sram at (61.814, 166.56), [...] [open: tool: ...]
    PASS  bench        16 of 16 items passed, 365 s
    PASS  power        4 of 4 items passed, 432 s
    PASS  constrained  19 of 19 items passed, 490 s
    PASS  lvs          7 of 7 items passed, 639 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  routing      5 of 5 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 1713 s
    PASS  record       21 of 21 items passed, 0 s

=================================  ==========================================
figure                             release 1.1 run, top
=================================  ==========================================
functional setup WNS / TNS         +14.3 ps SS (TNS 0), +130.2 TT, +193.3 FF
functional hold WNS                +19.6 ps SS, +19.9 TT, +10.1 FF
shift setup WNS / TNS              +309.8 ps SS (TNS 0), +556.7 TT, +693.2 FF
shift hold WNS                     +30.3 ps SS, +19.9 TT, +10.1 FF
slew, capacitance                  0 pins over; worst slew 0.291 ns at SS
                                   (``_29380_/B``)
port skew, core_clk                31.9 ps SS (limit 55.6), 412 registers
port skew, shift clocks            at most 238.9 ps (scan_clk2, limit 500)
clock-pin slew                     42.8 ps at TT (limit 60)
routing                            0 opens, 0 shorts, 0 violations
drc                                258 rules on 242 of 1,209 windows, passed
lvs                                passed, 0 of 812 ports unlabelled
IR drop, func, measurement window  VDD 0.887%, VSS 0.944% (limit 2%)
power at TT, measurement window    176.13 mW (152.64 mW the eight tiles and
                                   SRAMs), 6,966 to 24,758 ns
placed cells, die                  44,241 cells; 116,294 um2
final database                     141,237 instances
=================================  ==========================================

The tile's figures equal its eighth layout's: setup +37.3 ps SS, +173.4
TT, +230.1 FF; hold +12.4 SS, +11.2 TT, +6.9 FF; shift setup +966.6 SS,
hold +18.6 SS and +7.5 FF; 0 router violations; IR VDD 0.315%, VSS
0.233% at 16.08 mW over the window; 41,373 cells.

Own checks and simulations
--------------------------

``make signoff`` then ran ``own-checks`` (``own-checks: every check
passed``), ``shift-sim``, ``xcheck-sim`` and ``assert-sim`` on the release
run's databases and netlists::

    hold_buffers: PASS hold_buffers: 935 hold buffers of 68.2 um2, 1.20% of the cell area (under 8%)
    slvt_share: PASS tq_shard slvt: 4583 of 41373 cells are SLVT (11.1%, at most 35%); LVT 9028, RVT 27762
    slvt_share: PASS elbaite_tq slvt: 95 of 44241 cells are SLVT (0.2%, at most 35%); LVT 2921, RVT 41225
    chains: PASS length: longest 314 flops (elbaite_tq chain 175), at most 320
    chains: PASS balance: shortest 291 flops (tq_shard chain 0), 92.7% of the longest, at least 90%
    chains: 60 passed, 0 failed
    shift_phases: 10 passed, 0 failed
    utilization: PASS utilization: 41373 cells, 5692.9 um2, 59.6% of the L (target 58% within 2 points)
    channels: 7 passed, 0 failed
    notch_overlap: PASS bodies: 0 overlaps with a tile's L body, 59697 instances in the notches
    flat: PASS setup func SS: WNS 13.6 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold func SS: WNS 18.6 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold func FF: WNS 8.0 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS setup shift SS: WNS 268.5 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold shift SS: WNS 18.6 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold shift FF: WNS 8.3 ps, TNS 0.0 ps, 0 endpoints failing
    shift_ir: PASS ir VDD: 0.537 mV, 0.077% of 0.7 V (limit 0.4%) [tile, 3.596 mW]
    shift_ir: PASS ir VSS: 0.398 mV, 0.057% of 0.7 V (limit 0.4%) [tile]
    shift_ir: PASS ir VDD: 2.390 mV, 0.341% of 0.7 V (limit 2.0%) [top, 37.297 mW]
    shift_ir: PASS ir VSS: 2.615 mV, 0.374% of 0.7 V (limit 2.0%) [top]
    SHIFT PASS: tq_shard, 20 chains
    SHIFT PASS: elbaite_tq, 188 chains
    XCHECK PASS: tq_shard, 10 control outputs known for 400 cycles after the reset
    XCHECK PASS: elbaite_tq, 5 control outputs known for 400 cycles after the reset
    ASSERT PASS: 12 of 12 runs
    signoff: every level and every own check passed

The shift-IR lines are cut short here; each names its worst node in the
log. The boundary items of flat timing passed too (at least +27.5 ps of
functional setup across a tile pin at SS, +17.8 ps of hold at FF).

Release run (release 1.0)
=========================

The release run is ``make signoff`` in a clean checkout of main, on 8
threads, with the build folder a link to an empty folder outside the
checkout. It decided release 1.0.

What was run
------------

1. A clean clone of main at bc01ce6, ``build/`` a link to an empty folder.
   The tile's build folder of its seventh layout (the landed whole run,
   flow at 4a0d789) was copied into it, as the closure plan splits the
   whole run at the level boundary. ``make tile-gds tile-views`` took every
   tile stage as built (the content stamps matched) and wrote the tile's
   LEF abstract and its five Liberty views again, since the checkout's
   scripts were newer than the copies; each came out byte for byte the same
   as the signed-off views.
2. ``make top-gds top-views top-image NUM_CORES=8`` built the top from its
   RTL in the empty top folder, 23:45 to 01:59 (2 h 13 min), beside other
   runs on the machine.
3. The checkout was moved to 1547555, which changes only the own checks'
   and the hand-off's make rules (the top's bump feed points); every top
   stage's inputs stayed the same files. ``make signoff NUM_CORES=8`` then
   ran the tile's sign-off, the top's (after the tile's a second time,
   since ``signoff-top`` then depended on ``signoff-tile``; dd86bdc removes
   that), the own checks and the simulations.

Stage times of the top (``top: ... took``)::

    synthesis 4 min, floorplan 7 s, scan 8 s, pdn 200 s, pins 1 s,
    global placement 171 s, stitch 6 s, placement 91 s, tree 369 s,
    repair 117 s, shift repair 122 s, global route 601 s,
    shift-mode global route 299 s, detailed route 3,341 s,
    setup swaps and hold patch with six patch-route rounds about 50 min

The databases repeat exactly at the fixed thread count: ``8_groute.odb``,
``9_route.odb``, ``9_eco_setup.odb``, ``9_eco_patch.odb``,
``final/6_final.odb``, the netlist and the chain file have the same
SHA-256 as those of the t9 run (to the setup swaps) and of the t10 run
(runs/top_layout.rst), which were built stage by stage in the project's
own build folder. The GDS files differ only in the date that the writer
puts in them.

Sign-off
--------

::

    SIGNOFF PASS tq_shard: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN elbaite_tq (not signed off): 27 passed; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clean checkout, which has no
locked files beside it to compare; ``signoff lock`` in the project's own
checkout at the same commit printed ``LOCK PASS`` (0 of 2 locked files
missing or changed).

Excerpt of the top's run (seconds are the run's clock)::

    PASS  electrical   13 of 13 items passed, 130 s
    PASS  slack        36 of 36 items passed, 137 s
    OPEN  placement    3 of 4 items passed, 139 s
            error legal: check_placement gave no verdict [...] [open: tool: ...]
    PASS  constrained  19 of 19 items passed, 436 s
    OPEN  macros       10 of 11 items passed, 478 s
            fail overlap: 59645 overlaps: g_shard[0].u_shard and g_shard[0].u_spill_ram.u_sram at (61.814, 166.56), [...] [open: tool: ...]
    PASS  routing      5 of 5 items passed, 599 s
    PASS  ir           2 of 2 items passed, 687 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  mutants      2 of 2 items passed, 1192 s
    PASS  drc          3 of 3 items passed, 2010 s
    PASS  record       16 of 16 items passed, 0 s

Top figures from its report:

=================================  ==========================================
figure                             release run
=================================  ==========================================
functional setup WNS / TNS         +15.5 ps SS (TNS 0), +133.8 TT, +197.3 FF
functional hold WNS                +17.3 ps SS, +15.6 TT, +9.2 FF
shift setup WNS / TNS              +420.3 ps SS (TNS 0), +617.7 TT, +729.2 FF
shift hold WNS                     +17.3 ps SS, +15.6 TT, +10.1 FF
output setup / hold (func)         +29.2 ps SS / +60.7 ps FF
slew, capacitance                  0 pins over; worst slew 0.289 ns at SS
port skew, core_clk                37.0 ps SS (limit 55.6), 412 registers
port skew, shift clocks            at most 228 ps (scan_clk2, limit 500)
clock-pin slew                     41.4 ps at TT (limit 60)
routing                            0 opens, 0 shorts, 0 violations
drc                                258 rules on 242 of 1,209 windows, passed
lvs                                passed, 0 of 812 ports unlabelled
IR drop, func                      VDD 0.959%, VSS 0.929% (limit 2%)
power at TT, workload              171.0 mW (147.8 mW the eight tiles and
                                   SRAMs, of it 24.0 mW the SRAMs)
placed cells, die                  43,692 cells; 116,294 um2
=================================  ==========================================

The tile's figures equal its seventh layout's: setup +20.7 ps at SS, hold
+2.2 ps at SS and +5.5 ps at FF; shift setup +1,001 ps, hold +7.4 ps at FF;
0 router violations; IR 0.19% at 15.47 mW.

The ``record`` check compared the top's main figures with runs/signoff.csv,
which holds the t9 run's: each lies within 2% (setup and hold slack are the
same to the femtosecond).

Own checks and simulations
--------------------------

``make signoff`` then ran ``own-checks`` (``own-checks: every check
passed``), ``shift-sim``, ``xcheck-sim`` and ``assert-sim`` on the release
run's databases and netlists::

    hold_buffers: PASS hold_buffers: 943 hold buffers of 68.7 um2, 1.27% of the cell area (under 8%)
    slvt_share: PASS tq_shard slvt: 6670 of 38877 cells are SLVT (17.2%, at most 35%); LVT 8770, RVT 23437
    slvt_share: PASS elbaite_tq slvt: 21 of 43692 cells are SLVT (0.0%, at most 35%); LVT 2835, RVT 40836
    chains: 60 passed, 0 failed
    shift_phases: 10 passed, 0 failed
    utilization: PASS utilization: 38877 cells, 5405.9 um2, 56.6% of the L (target 58% within 2 points)
    channels: 7 passed, 0 failed
    notch_overlap: PASS bodies: 0 overlaps with a tile's L body, 59645 instances in the notches
    flat: PASS setup func SS: WNS 7.0 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold func SS: WNS 17.3 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold func FF: WNS 7.4 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS setup shift SS: WNS 409.1 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold shift SS: WNS 17.3 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold shift FF: WNS 7.4 ps, TNS 0.0 ps, 0 endpoints failing
    shift_ir: PASS ir VDD: 0.369 mV, 0.053% of 0.7 V (limit 0.4%) [tile, 3.532 mW]
    shift_ir: PASS ir VSS: 0.326 mV, 0.047% of 0.7 V (limit 0.4%) [tile]
    shift_ir: PASS ir VDD: 2.468 mV, 0.353% of 0.7 V (limit 2.0%) [top, 36.748 mW]
    shift_ir: PASS ir VSS: 2.545 mV, 0.364% of 0.7 V (limit 2.0%) [top]
    SHIFT PASS: tq_shard, 20 chains
    SHIFT PASS: elbaite_tq, 188 chains

The run ended with ``signoff: every level and every own check passed``
(exit 0), 2 h 27 min after it started, and before that::

    XCHECK PASS: tq_shard, 10 control outputs known for 400 cycles after the reset
    XCHECK PASS: elbaite_tq, 5 control outputs known for 400 cycles after the reset
    ASSERT PASS: 12 of 12 runs

The boundary items of flat timing passed too (at least +18.3 ps in
functional mode, +29.1 ps of shift-mode hold at FF). The top's chains hold
304 to 314 flops (28 own chains) and the tile's 286 to 293 (20 chains).
