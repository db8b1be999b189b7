Hand-off views of the g1 run
============================

``make handoff`` was run on the g1 top (flow at 8ab3bd6) with the sixth
tile layout, 4 threads, into ``/var/cache/elbaite/h3/build/handoff``. The
runs below that decided something read the checkout at d63e33f, and the
last, clean run read c1bf054, each with the hand-off scripts uncommitted.
The sources were read in place and nothing was written into them::

    make handoff BUILD=/var/cache/elbaite/h3/build HANDOFF_TILE=/var/cache/elbaite/tile6 \
      HANDOFF_TOP=/var/cache/elbaite/build/elbaite_tq HANDOFF_TILE_SIGNOFF=/var/cache/elbaite/so_tile6 \
      HANDOFF_TOP_SIGNOFF=/var/cache/elbaite/build/signoff/elbaite_tq \
      HANDOFF_TOP_SHIFT_IR=/var/cache/elbaite/own_g1/shift_ir/elbaite_tq \
      HANDOFF_TILE_SHIFT_IR=/var/cache/elbaite/own_t6/shift_ir/tq_shard \
      HANDOFF_TOP_SHIFT_VCD=/var/cache/elbaite/sim_ir_g1/shift/top/shift.vcd \
      HANDOFF_TILE_SHIFT_VCD=/var/cache/elbaite/sim_t6/shift/tile/shift.vcd \
      HANDOFF_RUN="g1 top (flow at 8ab3bd6) on the sixth tile layout"

The clean run took six minutes. Each Liberty session took about
30 seconds and 1.1 GB. The GDS, netlists, chain files, databases, SPEF and
IR voltages are copies, and the SPEF files are sign-off's own.

Timing views
------------

Each view is written from the mode's SDC without ``set_driving_cell``. The
driver on ``core_clk`` had added about 24 ps to the clock's mean arrival
(871.5 ps at SS without it, 895.3 ps in sign-off's figure). A scratch view
written at SS from an SDC without any ``set_timing_derate`` gave the same
arcs as the real one (setup ``-816.6`` ps and clock to output ``290.2`` ps
on the first arcs), so the views carry no OCV derate, and the integration
notes say so.

Each session prints its own slack, which has no input driver:

=============  ==========  =========
view           setup (ps)  hold (ps)
=============  ==========  =========
func, SS       +15.6       -16.2
func, FF       +213.1      -7.4
func, TT       +155.3      -5.9
shift, SS      +266.9      +17.2
shift, FF      +667.7      +6.8
=============  ==========  =========

The functional hold misses are input paths (at SS ``release_ready[4]`` into
``g_shard[4].u_release_port.release_data[12]``), which sign-off, with its
``BUFx4`` drivers, reads at +9.2 ps (SS) and +2.5 ps (FF) worst over the
block. The views' hold arcs state what a driver must add.

Ports-only constraints
----------------------

The first ports-only SDC added the mean clock arrival to every port delay.
OpenSTA takes a reference pin's late arrival in a setup check and its early
one in a hold check, and at SS these lie 61.7 ps either side of the mean
(809.8 and 933.1 ps around 871.5 ps), so the mean left that much out. The
second form used the reference register's own arrivals but took the early
one in an output's maximum, and its setup came out at -100.5 ps at SS, on
``release_data[230]``, where the view session reads +15.6 ps. With the late
arrival in every maximum and the early one in every minimum, each
ports-only SDC, read on the same database and SPEF in a scratch session,
gives the view session's slack:

=============  ======================  =====================
view           view session (ps)       ports-only SDC (ps)
=============  ======================  =====================
func, SS       +15.6 / -16.2           +15.6 / -16.2
func, FF       +213.1 / -7.4           +213.1 / -7.4
func, TT       +155.3 / -5.9           +155.3 / -5.9
shift, SS      +266.9 / +17.2          +266.8 / +17.2
shift, FF      +667.7 / +6.8           +667.7 / +6.8
=============  ======================  =====================

The arrivals at SS::

    handoff: core_clk reaches its reference register g_shard[3].u_spill_ram.mem_rdata[198]$_DFF_P_/CLK at 809.8 to 933.1 ps
    handoff: hclk reaches its reference register u_ahb.water_high[5]$_SDFFCE_PN1P_/CLK at 90.4 to 109.9 ps

Activity
--------

The first toggle-rate session annotated only part of the top::

    toggles: FAIL elbaite_tq func: only 90.9% of 150807 pins have activity

The 13,710 pins without activity that were looked at, such as
``_27660_/B`` on ``g_shard[2].u_shard/occupancy[5]``, are driven by tile
outputs. OpenSTA takes a macro output with arcs as the end of a path and
never as a source of activity, so it drops what the file gives for the pins
behind it. The sessions now read copies of the tile and SRAM views without
their timing groups (``flow/handoff/power_view.py``), and every session
annotates all its pins:

=================  ==========  =========
session            before      after
=================  ==========  =========
func, top          90.9%       100.0%
func, tile         100.0%      100.0%
shift, top         99.3%       100.0%
shift, tile        100.0%      100.0%
=================  ==========  =========

The shift top's 0.7% were clock pins, which the VCD annotates through the
SDC's clocks and which the first session did not count.

Read-back
---------

Every view loaded, in a session of its own::

    readback: PASS elbaite_tq.lef ports: 810 of 810 netlist ports, 0 missing, 0 extra
    readback: PASS elbaite_tq.lef directions: 0 ports with another direction
    readback: PASS elbaite_tq_slow.lib ports: 810 of 810 netlist ports, 0 missing, 0 extra
    readback: PASS elbaite_tq_shift_fast.lib directions: 0 ports with another direction
    readback: PASS elbaite_tq_slow.spef with elbaite_tq: 48466 nets, 0 loaded drivers unannotated, 0 partially, 375 without a load
    readback: PASS tq_shard_slow.spef with tq_shard: 39554 nets, 0 loaded drivers unannotated, 0 partially, 343 without a load

The drivers without a load are the tree's dummy loads and unused outputs,
which extraction has nothing for. Sign-off's parasitics check also counts
only loaded nets.

Each kind of read-back was seen to fail once, through the make targets, in
a scratch hand-off folder holding a LEF without ``insert_data[7]``, a slow
Liberty view with ``time_tick`` turned into an output, and a tile SPEF
without one ``*D_NET``. The targets stopped and ``make handoff`` was not
remade::

    readback: FAIL elbaite_tq.lef ports: 809 of 810 netlist ports, 1 missing (insert_data[7]), 0 extra
    readback: FAIL elbaite_tq_slow.lib directions: 1 ports with another direction (time_tick (output, netlist input))
    readback: FAIL tq_shard_slow.spef with tq_shard: 39554 nets, 1 loaded drivers unannotated, 0 partially, 343 without a load, as u_tracker.u_tree.stage_a\[63\]$_DFF_P_/QN

The extraction that stands in for a missing sign-off SPEF
(``flow/handoff/extract.tcl``) was run once on the tile with the sign-off
folder pointed elsewhere. Its SPEF equals sign-off's but for the date line.
A missing shift IR result stops the target with
``handoff: .../summary.txt is missing; make own-shift-ir writes it``.

Manifest
--------

The manifest of the clean run lists 51 files, 1,122 MB. Its head and a few
rows, checksums cut short::

    # run: g1 top (flow at 8ab3bd6) on the sixth tile layout
    # checkout: c1bf054ca8053569e9c5f96108b46d0330913bc6
    # uncommitted work in the checkout (git status --short):
    #    M Makefile
    #   ?? flow/handoff.mk
    #   ?? flow/handoff/
    path	bytes	sha256	from
    db/elbaite_tq.odb	152247313	37a56bbf...	copy of /var/cache/elbaite/build/elbaite_tq/final/6_final.odb dated 2026-12-26T10:41Z
    gds/elbaite_tq.gds	130912846	1f0ef0cc...	copy of /var/cache/elbaite/build/elbaite_tq/final/6_final.gds dated 2026-12-26T10:41Z
    lef/elbaite_tq.lef	155736	fd21a5af...	written by flow/handoff/abstract.py from /var/cache/elbaite/build/elbaite_tq/final/6_final.odb and /var/cache/elbaite/build/elbaite_tq/bumps.tsv
    spef/elbaite_tq_slow.spef	77261909	159bed7e...	copy of /var/cache/elbaite/build/signoff/elbaite_tq/parasitics/SS.spef dated 2026-12-26T10:42Z

The GDS and database checksums equal those that the g1 sign-off run
recorded for its inputs, so the hand-off carries the layout that sign-off
judged. The clean run's 18 read-back items all passed, its sessions
printed the same arrivals and slack as the runs before it, and its maps are
the pictures in the integration notes, byte for byte.

What was not run
----------------

- The views were read back in OpenROAD and OpenSTA alone. No other tool
  read the LEF, the Liberty views or the ports-only SDC.
- The GDS was not streamed again and not checked here. The fallback that
  calls ``make top-gds`` when the top's folder has no GDS did not run.
- No typical shift-mode view was written, since the tile has none.
- The LEF's obstructions and pin access were not tried by a router.

Hand-off of the release run
===========================

``make handoff HANDOFF_THREADS=8`` was run in the release run's clean
checkout at 1547555 after its ``make signoff`` (runs/release.rst), with the
default source folders. The first try, started while the own checks were
still running, wrote the views and stopped, as it should, on the missing
shift IR results::

    handoff: build/own_checks/shift_ir/elbaite_tq/summary.txt is missing; make own-shift-ir writes it

After ``make signoff`` the shift VCDs were missing again: the plain
``shift-sim`` step that follows ``own-checks`` deletes the VCD that
``own-shift-ir`` wrote, so that no stale dump is read. They were written
again by the same simulations (``make shift-sim-tile shift-sim-top
SHIFT_VCD=1`` with the own checks' netlists and chain files, the same
seed), and ``make handoff`` then ran to its end::

    handoff: wrote build/handoff/MANIFEST, 51 files, 1041.5 MB, checkout 1547555

The manifest says ``the checkout holds no uncommitted work``. The GDS and
the top's database carry the checksums that the release run's sign-off
recorded for its inputs (``5ce0d74a...`` and ``eadae371...``), so the
hand-off holds the layout that sign-off judged.

Each view session's own slack, with no input driver:

=============  ==========  =========
view           setup (ps)  hold (ps)
=============  ==========  =========
func, SS       +15.5       +17.3
func, FF       +205.8      +7.5
func, TT       +142.2      +14.2
shift, SS      +447.2      +17.3
shift, FF      +740.2      +10.1
=============  ==========  =========

All 18 read-back items passed::

    readback: PASS elbaite_tq.lef ports: 810 of 810 netlist ports, 0 missing, 0 extra
    readback: PASS elbaite_tq.lef directions: 0 ports with another direction
    readback: PASS elbaite_tq_slow.lib ports: 810 of 810 netlist ports, 0 missing, 0 extra
    readback: PASS elbaite_tq_shift_fast.lib directions: 0 ports with another direction
    readback: PASS elbaite_tq_slow.spef with elbaite_tq: 48374 nets, 0 loaded drivers unannotated, 0 partially, 364 without a load
    readback: PASS tq_shard_slow.spef with tq_shard: 38884 nets, 0 loaded drivers unannotated, 0 partially, 343 without a load

The IR summary (``ir/summary.txt``) and the two maps are the figures and
pictures of the integration notes (doc/integration.rst, section Power and
IR drop): functional top VDD 0.959% and VSS 0.929% at 171.00 mW, shift top
VDD 0.353% and VSS 0.364% at 36.75 mW; at 1.25 times the workload the
block takes 1.437% (functional) and 0.521% (shift) of the 3% budget.

Manifest rows (size in bytes, source cut short)::

    db/elbaite_tq.odb             113819501  copy of .../build/elbaite_tq/final/6_final.odb
    db/tq_shard.odb                75349500  copy of .../build/tq_shard/final/6_final.odb
    gds/elbaite_tq.gds            130741498  copy of .../build/elbaite_tq/final/6_final.gds
    lef/elbaite_tq.lef               155736  written by flow/handoff/abstract.py
    lib/elbaite_tq_slow.lib          635431  written by flow/handoff/liberty.tcl
    lib/elbaite_tq_fast.lib          626683  written by flow/handoff/liberty.tcl
    lib/elbaite_tq_typical.lib       628689  written by flow/handoff/liberty.tcl
    lib/elbaite_tq_shift_slow.lib    728844  written by flow/handoff/liberty.tcl
    lib/elbaite_tq_shift_fast.lib    722457  written by flow/handoff/liberty.tcl
    netlist/elbaite_tq.v            5999441  copy of .../build/elbaite_tq/views/elbaite_tq.v
    netlist/tq_shard.v              4656893  copy of .../build/tq_shard/views/tq_shard.v
    spef/elbaite_tq_slow.spef      77555080  copy of sign-off's parasitics/SS.spef (FF, TT alike)
    spef/tq_shard_slow.spef        71076692  copy of sign-off's parasitics/SS.spef (FF, TT alike)
    scan/elbaite_tq.chains.json      470049  copy of the top flow's chain file
    scan/tq_shard.chains.json        327235  copy of the tile flow's chain file
    sdc/elbaite_tq_func_slow.sdc       4639  written by flow/handoff/sdc.py (and FF, TT; shift SS, FF)
    ir/shift/elbaite_tq.shift.vcd.gz  177750065  copy of build/sim/shift/top/shift.vcd
    ir/summary.txt                     3209  written by flow/handoff/ir_summary.py

From 7a791e2 ``make handoff`` writes a missing shift VCD of the build
folder itself, by the own shift IR's simulation. In the same checkout, moved
to 7a791e2, the tile's VCD was taken away and ``make handoff`` run again:
it ran ``shift-sim-tile SHIFT_VCD=1`` (``SHIFT PASS: tq_shard, 20
chains``), wrote the tile's toggle rates again, byte for byte the same as
before, and ended with ``handoff: wrote build/handoff/MANIFEST, 51 files,
1041.5 MB, checkout 7a791e2``. The top's VCD fallback did not run.

Not run here: no tool but OpenROAD and OpenSTA read the views; the GDS was
not streamed again; the LEF was not tried by a router.

Hand-off of the release 1.1 run
===============================

``make handoff HANDOFF_THREADS=8`` was run in the release 1.1 run's clean
checkout at ea143d3 after its ``make signoff`` (runs/release.rst), with
the default source folders, 19:54 to 20:10. The plain ``shift-sim`` step
of ``make signoff`` had deleted the shift VCDs, so the target wrote them
again itself (``SHIFT PASS: tq_shard, 20 chains`` and ``SHIFT PASS:
elbaite_tq, 188 chains``, about 13 minutes for the top), and ended::

    handoff: wrote build/handoff/MANIFEST, 51 files, 1079.4 MB, checkout ea143d3

The manifest says ``the checkout holds no uncommitted work``. The GDS and
the top's database carry the checksums that the release 1.1 sign-off
recorded for its inputs (``00f67152...`` and ``73b3d3f0...``), so the
hand-off holds the layout that sign-off judged.

Each view session's own slack, with no input driver:

=============  ==========  =========
view           setup (ps)  hold (ps)
=============  ==========  =========
func, SS       +14.3       +14.4
func, FF       +193.3      +10.1
func, TT       +130.2      +17.1
shift, SS      +324.3      +26.4
shift, FF      +699.3      +10.1
=============  ==========  =========

The arrivals at the reference registers, which each ports-only SDC
carries::

    handoff: core_clk reaches its reference register g_shard[0].u_spill_ram.wdata_q[137]$_DFF_P_/CLK at 772.3 to 889.7 ps
    handoff: hclk reaches its reference register u_ahb.hrdata[2]$_DFFE_PP_/CLK at 95.4 to 115.7 ps

All 18 read-back items passed, and every toggle-rate session annotated
100.0% of its pins. The functional rates now come from sign-off's
activity over the measurement window: 0.022 toggles a cycle at the top's
registers and 0.083 at the tile's (release 1.0, whole run: 0.019 and
0.076). The IR summary (``ir/summary.txt``) and the two maps are the
figures and pictures of the integration notes: functional top VDD 0.887%
and VSS 0.944% at 176.13 mW, shift top VDD 0.341% and VSS 0.374% at 37.30
mW; at 1.25 times the workload the block takes 1.573% (functional) and
0.564% (shift) of the 3% budget.

Not run here: no tool but OpenROAD and OpenSTA read the views; the GDS was
not streamed again; the LEF was not tried by a router.

Hand-off of the release 1.2 run
===============================

``make handoff`` was run at 4bee04d in the project's checkout, on the build
folder of the release 1.2 run (runs/release12.rst: the tile built at
e7e62c7, the top with the flow of fd80090), with the default source folders
and 4 threads, 03:53 to 04:08. The checkout was new, so make took the
tile's timing views as older than their scripts and wrote all five again
from the same routed tile before the top's views (the two shift-mode views
came out the same size as before to the byte). The target ended::

    handoff: wrote build/handoff/MANIFEST, 51 files, 1072.5 MB, checkout 4bee04d

The manifest says ``the checkout holds no uncommitted work``. The top's
database in the hand-off begins ``bec33195``, the GDS ``d3d28236`` and the
tile's database ``7a09ae10``, the tile database of the release 1.2 run.

Each view session's own slack, with no input driver:

=============  ==========  =========
view           setup (ps)  hold (ps)
=============  ==========  =========
func, SS       +15.3       +19.2
func, FF       +188.4      +10.1
func, TT       +145.1      +17.3
shift, SS      +395.3      +19.2
shift, FF      +729.3      +10.1
=============  ==========  =========

The arrivals at the reference registers, which each ports-only SDC
carries::

    handoff: core_clk reaches its reference register g_shard[3].u_spill_ram.wdata_q[134]$_DFF_P_/CLK at 793.1 to 912.9 ps
    handoff: hclk reaches its reference register u_ahb.hrdata[20]$_DFFE_PP_/CLK at 93.7 to 114.6 ps

All 18 read-back items passed, and every toggle-rate session annotated
100.0% of its pins. The IR summary and the two maps are the figures and
pictures of the integration notes: functional top VDD 1.150% and VSS
1.084% at 176.36 mW, shift top VDD 0.379% and VSS 0.386% at 37.31 mW; at
1.25 times the workload the block takes 1.831% (functional) and 0.579%
(shift) of the 3% budget. The functional worst node of both rails is one
``BUFx24`` repeater (``wire2422``) in shard 3's notch at (327.7, 176.6) um,
found by a scratch OpenROAD query of the instances at that point.

The shift-mode total is the own shift IR check's 37.3145 mW (printed there
as 37.315 mW), which the README gave as 37.32 mW until this run and now
gives as 37.31 mW.

Not run here: no tool but OpenROAD and OpenSTA read the views; the GDS was
not streamed again; the LEF was not tried by a router.
