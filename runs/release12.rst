Release 1.2 run
===============

Release 1.2 is release 1.1 with two late changes in the top, the ERROR
clear and the narrower deadline window (``eco/rtl.patch`` and
``eco/window.patch``, with their testbench and assertion patches). The tile
and the top were built from their sources in the project's checkout on 8
threads, with ``build/`` a link to an empty folder on a replaced machine,
and each level was signed off. It decided release 1.2.

What was run
------------

1. ``make tile-gds tile-views tile-image NUM_CORES=8`` at e7e62c7, 15:56 to
   17:12. The tile's RTL and flow are release 1.1's, and its sign-off gives
   release 1.1's figures to the digit (setup +37.3 ps at SS, hold +6.9 ps at
   FF, 16.08 mW, 59.6% of the L). Its final database's SHA-256 begins
   7a09ae10f1a7, its LEF's c1dc0662de50.
2. ``make top-synth`` at e7e62c7 from the patched copies: 32,705 own cells
   and 8,694 flops (release 1.1: 32,654 and 8,660; the ERROR clear adds 34
   flops).
3. ``make top-gds top-views top-image NUM_CORES=8``, from 17:12. The shift-mode
   global-route stage stopped twice on this machine's OpenROAD (26Q2):

   - ``[ERROR EST-0005] Run global_route before estimating parasitics for
     global routing``. OpenROAD no longer estimates parasitics from the
     guides that ``8_groute.odb`` keeps (``read_guides`` does not allow it
     either, GRT-0008). ee3515a routes globally again at the stage's start
     with the functional stage's settings.
   - A crash in ``dbInst::setLocation`` during the hold repair's
     legalization, because the shift-clock delay buffers went into the
     netlist outside an incremental route. fd80090 puts them in within one.

   The make run was started again after each change and took the stages
   that had not changed as built. Stage times: synthesis 4 min, floorplan
   9 s, scan 8 s, pdn 212 s, pins 2 s, global placement 205 s, stitch 7 s,
   placement 98 s, tree 481 s, repair 139 s, shift repair 124 s, global
   route 843 s, shift-mode global route 391 s, detailed route 3,455 s, then
   the setup swaps and the hold patch (about 20 minutes).
4. ``signoff run signoff/tq_shard.toml -j 4`` (the command of ``make
   signoff-tile``, run by hand beside the top's build, so that two make runs
   did not share the tile's stamps).
5. ``signoff run signoff/elbaite_tq.toml -j 8`` on the top, beside the
   own checks and simulations (``own-hold-buffers``, ``own-utilization``,
   ``own-shift-ir-tile``, ``xcheck-sim-tile``, ``own-slvt``,
   ``own-chains``, ``own-shift-phases``, ``own-channels``,
   ``own-notch-overlap``, ``own-flat-timing``, ``own-shift-ir-top``,
   ``shift-sim-top``, ``xcheck-sim-top``, ``assert-sim``), each its make
   target. These are the steps of ``make signoff``; it was not run as one
   command.

The top's first sign-off failed the record check alone: the ERROR clear's
crossings add 30 excepted endpoints (408, recorded as 378 for release 1.1).
The top's sign-off was run again with ``--record`` and its own ``--out``.

Top layout
----------

::

    top: setup ECO on 9_route, worst slack -14.2 ps, total -72.8 ps, hold -3.4 ps
    top: setup ECO swapped 404 cells, worst slack 15.3 ps, from the inputs 36.0 ps, total 0.0 ps
    top: func hold round 1, 54 delay cells, worst slack 15.3 ps, hold 9.6 ps
    top: func mode patched, hold at the fast corner 10.1 ps at g_shard[6].u_spill_ram.u_sram/wd_in[152]
    top: shift mode on 9_eco_patch_func, hold at the fast corner 1.6 ps at shard_rst_early_n[3]$_DFF_P_/SI
    top: shift mode, 1 new cells, 2 nets to route, written to 9_eco_patch_placed.odb
    top: 5 markers (5 with held nets, 0 between routed nets), 4 boxes kept out of the next round's route, 1 held nets beside routed pins freed
    top: check: no marker with a routed net, over 19 boxes

The detailed route ended with 0 router violations; the patch route needed
two rounds (5 markers, then none).

Sign-off
--------

::

    SIGNOFF PASS tq_shard: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN elbaite_tq (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in the ``--record`` run, which wrote the
top's 19 figures to runs/signoff.csv; the run before it, on the same
databases, had passed it on every figure but ``excepted_endpoints``. The
lock check passed in the project's checkout. The open checks are the two
``tool:`` rows of ``signoff/pending``, tried again with signoff 1.6d:
check_placement stops with the same range error (index 614 of 613), and the
macro check counts 59,741 notch instances as overlaps; ``own-notch-overlap``
finds 0 on the tiles' L bodies.

The own checks and simulations::

    flat: PASS setup func SS: WNS 13.4 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold func FF: WNS 8.0 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS setup shift SS: WNS 323.1 ps, TNS 0.0 ps, 0 endpoints failing
    flat: PASS hold shift FF: WNS 8.3 ps, TNS 0.0 ps, 0 endpoints failing
    shift_ir: PASS ir VDD: 2.650 mV, 0.379% of 0.7 V (limit 2.0%), worst at FILLER_5_5438 (M1 at 294.2460, 69.1200 um), 141214 nodes
    shift_ir: PASS ir VSS: 2.702 mV, 0.386% of 0.7 V (limit 2.0%), worst at FILLER_4_1752 (M1 at 94.6350, 68.8500 um), 141214 nodes
    chains: PASS balance: shortest 291 flops (tq_shard chain 0), 92.7% of the longest, at least 90%
    notch_overlap: PASS bodies: 0 overlaps with a tile's L body, 59741 instances in the notches
    SHIFT PASS: tq_shard, 20 chains
    SHIFT PASS: elbaite_tq, 188 chains
    XCHECK PASS: tq_shard, 10 control outputs known for 400 cycles after the reset
    XCHECK PASS: elbaite_tq, 5 control outputs known for 400 cycles after the reset
    ASSERT PASS: 12 of 12 runs

A second ``--record`` run of the top was killed by the kernel's
out-of-memory killer (24 GB in its Python process) while flat timing and a
CI run went on beside it. It was run again with only the shift simulation
beside it.

=====================  ================================  ================================
figure                 release 1.1 run                   release 1.2 run
=====================  ================================  ================================
top setup, func        +14.3 / +130.2 / +193.3 ps        +15.3 / +134.1 / +181.1 ps
(SS / TT / FF)
top hold, func         +19.6 / +19.9 / +10.1 ps          +19.2 / +17.3 / +10.1 ps
top setup, shift       +309.8 / +556.7 / +693.2 ps       +379.6 / +598.7 / +722.7 ps
top hold, shift        +30.3 / +19.9 / +10.1 ps          +19.2 / +17.3 / +10.1 ps
flat setup, func SS    +13.6 ps                          +13.4 ps
flat hold, func        +18.6 (SS), +8.0 ps (FF)          +18.6 (SS), +8.0 ps (FF)
flat, shift            setup +268.5, hold +18.6 (SS),    setup +323.1, hold +18.6 (SS),
                       +8.3 ps (FF)                      +8.3 ps (FF)
top power, window      176.13 mW                         176.36 mW
top IR, func           VDD 0.887%, VSS 0.944%            VDD 1.150%, VSS 1.084%
top IR, shift          VDD 0.341%, VSS 0.374%            VDD 0.379%, VSS 0.386%
worst slew, top SS     0.291 ns                          0.299 ns
port skew, top SS      31.9 ps                           35.6 ps
top placed cells       44,241                            44,351
=====================  ================================  ================================

TNS is 0 in every mode and corner. The tile's figures are those of the
release 1.1 run. The functional IR is higher than release 1.1's at the same
window and about the same power; its worst node is a ``BUFx24`` repeater in
shard 3's notch (``wire2422`` at (327.7, 176.6) um), 1.150% against the top's
2.0%.

Not run
-------

``make handoff`` was run afterwards at 4bee04d on this run's build
(runs/handoff.rst, section Hand-off of the release 1.2 run). ``make signoff``
was not run as one command in this run; its steps were run one by one as
listed. The next section runs it in a clean checkout.

Release 1.2 in a clean checkout
===============================

``make signoff NUM_CORES=8`` was run in a clean clone of main at 4bee04d,
with ``build/`` a link to an empty folder under /var/cache, 04:04 to
08:36. As in the release 1.1 run, the closure plan splits the whole run at
the level boundary: the tile's build folder of the release 1.2 run (built
at e7e62c7) was copied in, and the top was built from its RTL in an empty
folder.

1. The tile's stages were taken as built (their content stamps matched),
   and its LEF and five Liberty views were written again from the same
   routed database. The tile's sign-off gave::

       SIGNOFF PASS tq_shard: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

2. The top was built from the patched RTL copies, 04:36 to 06:39 (2 h 3
   min: detailed route 05:18 to 06:16, the setup swaps and the hold patch
   of 75 cells to 06:39). Every stage's database came out byte for byte
   the same as the release 1.2 run's (compared at the floorplan, scan,
   pdn, placement, tree, repair, setup ECO, detailed route and final
   stages): the final database's SHA-256 begins ``bec33195``, as in the
   hand-off. The merged GDS differs only in the dates of its library and
   structure headers (14,608,278 records, equal once those dates are left
   out). The synthesized netlist differs only in its source paths.
3. The top's sign-off, 06:40 to 07:18, gave::

       SIGNOFF OPEN elbaite_tq (not signed off): 27 passed; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults

   with setup +15.3 ps and hold +10.1 ps, 176.36 mW, 408 excepted
   endpoints, and the record check passing 21 of 21 items against the
   figures that the release 1.2 run wrote. The two open checks are the
   ``tool:`` rows (check_placement's range error, and 59,741 notch
   instances counted as macro overlaps). The lock check was not applicable,
   since a clean checkout has no locked files beside it; ``signoff lock``
   in the project's checkout prints ``LOCK PASS``.
4. The own checks passed with the release 1.2 run's figures: flat timing
   functional setup +13.4 ps at SS, hold +18.6 ps at SS and +8.0 ps at FF;
   shift setup +323.1 ps, hold +18.6 ps and +8.3 ps; shift-mode IR VDD
   0.379% and VSS 0.386% at the top, 0.077% and 0.057% in the tile; hold
   buffers, SLVT, chains, shift phases, utilization, channels and notch
   overlap.
5. The simulations passed: ``SHIFT PASS`` through 20 and 188 chains,
   ``XCHECK PASS`` at both levels (10 and 5 control outputs known for 400
   cycles after the reset) and ``ASSERT PASS: 12 of 12 runs``.

The make run ended::

    signoff: every level and every own check passed

The tool rows were also tried again alone on the release 1.2 run's build
with this machine's signoff 1.6d (``--only placement,macros``): the same
range error and the same 59,741 overlaps.
