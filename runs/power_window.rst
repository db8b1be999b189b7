Power and IR drop over the workload's measurement window
========================================================

The functional power of both levels comes from the testbench's peak workload
(``+test=workload +seed=1``) on the final netlist. Until now ``signoff``
counted the whole run, which is the 6,000-cycle warm-up, the 16,000-cycle
measurement window and the drain. These runs count the window alone, on the
release 1.0 databases (commit 7a791e2) with no change to RTL, flow or
constraints.

The workload now prints the window's bounds in ns, and the ``[power]`` table
of both configurations names them::

  FIGURE window_start_ns 6966
  FIGURE window_end_ns 24758

  [power]
  from_ns = "window_start_ns"
  to_ns = "window_end_ns"

``signoff`` read both lines at each level. The power check reports
``activity is counted from 6966 to 24758 ns of the run's 26960.3``, and
``workload_ns`` falls from 26,960.31 to 17,792.0, which is 16,000 cycles at
the bench's 1.112 ns. The workload passed on the final netlist in every run
and still gives 994 inserts per 1,000 cycles.

Functional mode
---------------

The window changes little because the warm-up already inserts every cycle
and the drain is only the last 2,200 ns of the run. The clock tree, 38% of
the tile's power, toggles the same in every part of the run. Combinational
power rises the most, by 7.8% on the tile.

Tile (``tq_shard``), power in mW, drop at 0.7 V:

=====================  ===========  =========
figure                 whole run    window
=====================  ===========  =========
total                  15.472       15.726
internal               10.703       10.824
switching              4.676        4.810
leakage                0.093        0.092
clock                  5.890        5.890
sequential             7.262        7.336
combinational          2.320        2.500
VDD drop               0.1910 %     0.1919 %
                       1.337 mV     1.343 mV
VSS drop               0.1779 %     0.1787 %
                       1.245 mV     1.251 mV
=====================  ===========  =========

At the top every tile copy counts with the power of the tile's own sign-off
run. ``signoff`` takes that from the newest complete run on the same GDS, and
a run with ``--only`` neither lists the GDS among its inputs nor counts as
complete, so the windowed tile run was not picked up. The top's default run
therefore still charged each tile the release run's 15.47 mW (note ``each
tq_shard counts with the 15.47 mW of its own run``). A third run set
``macro_mw.tq_shard = 15.7258`` in a scratch copy of the configuration, which
charges each copy the windowed tile power in the same way. The SRAMs take
3 mW each in every column.

Top (``elbaite_tq``), power in mW, drop at 0.7 V:

=====================  ===========  ===============  ===============
figure                 whole run    window,          window,
                                    tile 15.472      tile 15.726
=====================  ===========  ===============  ===============
total                  171.005      171.127          173.158
top cells              23.232       23.353           23.353
8 tiles                123.776      123.776          125.806
8 SRAMs                23.997       23.999           23.999
internal               36.555       36.609           36.609
switching              6.030        6.098            6.098
leakage                1.044        1.044            1.044
clock                  12.776       12.776           12.776
sequential             9.337        9.371            9.371
combinational          1.119        1.205            1.205
VDD drop               0.9586 %     0.9609 %         0.9617 %
                       6.710 mV     6.726 mV         6.732 mV
VSS drop               0.9294 %     0.9299 %         0.9314 %
                       6.506 mV     6.509 mV         6.520 mV
=====================  ===========  ===============  ===============

The internal, switching and leakage rows cover the cells and the SRAMs'
Liberty power. The tile figures and the SRAMs' added 0.45 mW are counted in
the total alone. The worst nodes did not move. At 1.25 times the workload
the tile takes 0.240% and the top 1.202% of the 3% budget, 1.442% in all,
where the whole run gave 1.437%.

Shift mode
----------

``own-shift-ir`` reads the VCD of the shift simulation. The testbench starts
the dump after the load and the single-phase edges, at the start of the
unload, and the run ends 1.25 ns after the last ``scan_clk3`` edge. The
flush, the single-phase edges and every check of the flops lie before the
dump. The bench has no reset pulse and no capture (``scan_en`` and
``scan_mode`` stay high, and the functional inputs hold their drawn values).
The tile's VCD runs from 2,988.75 to 6,028.75 ns, which is 304 shift periods
with 608 transitions on each ``scan_clk``. The top's runs from 3,198.75 to
6,448.75 ns, which is 325 periods. OpenSTA divides the transitions by the
span between the file's first and last time stamps, and the script's
``clock pins`` item confirms the 10.000 ns period at both levels. The
activity therefore holds the random-fill shift alone, and no change is made.
The handoff copies of both VCDs have the same span. Gate-level simulations, section Shift
simulation, gave 303 edges on the tile where the file holds 304, and now
gives 304.

The script was run again on the release VCDs and databases, and gave the
release figures exactly:

=====  ========  ===========  ===========
level  power mW  VDD drop     VSS drop
=====  ========  ===========  ===========
tile   3.532     0.053 %      0.047 %
                 0.369 mV     0.326 mV
top    36.748    0.353 %      0.364 %
                 2.468 mV     2.545 mV
=====  ========  ===========  ===========

Commands
--------

Every command was run from a clean clone of the release, with its build
folder, one at a time, each ``signoff`` run with an output folder of its
own::

  signoff run signoff/tq_shard.toml --only power,ir --out OUT/tile_window
  signoff run signoff/elbaite_tq.toml --only power,ir --out OUT/top_window
  signoff run signoff/elbaite_tq.toml --only power,ir --out OUT/top_window_tile
  SHIFT_IR_DESIGN=tq_shard ... openroad -no_init -no_splash -threads 2 -exit flow/signoff/shift_ir.tcl
  SHIFT_IR_DESIGN=elbaite_tq ... openroad -no_init -no_splash -threads 2 -exit flow/signoff/shift_ir.tcl

The third ``signoff`` run had ``macro_mw.tq_shard = 15.7258`` added to the
top's ``[power]`` table, which was removed afterwards. The shift IR sessions
read ``build/sim/shift/{tile,top}/shift.vcd`` and wrote their reports under
folders of their own.

========================  ==========  ===================
run                       wall time   largest process
========================  ==========  ===================
tile, power and ir        7 min 36 s  2.8 GB
top, power and ir         7 min 47 s  2.3 GB
top, windowed tile        7 min 58 s  2.3 GB
shift IR, tile            2 min 6 s   1.8 GB
shift IR, top             5 min 43 s  3.1 GB
========================  ==========  ===================

Not run
-------

Only the power and ir checks ran, so each report says SIGNOFF PARTIAL. The
bench, coverage, mutants and the lock were not run with the two new lines,
and the shift simulations were not run again. A complete tile run would be
needed before the top picks up the windowed tile power by itself.

Partial-refill tile
-------------------

The tile's eighth layout (runs/tile_layout.rst) was measured over each of
the workload's two windows. Its sign-off run counts the first window, at a
deadline spread of 1,024 ticks, as the configurations now say. A run of the
power and ir checks alone, with a scratch copy of the configuration that
names the second window (``window4096_start_ns`` to ``window4096_end_ns``,
32,186 to 49,978 ns), gave the second column:

=====================  ==============  ==============
figure                 1,024 ticks     4,096 ticks
=====================  ==============  ==============
total                  16.078 mW       16.543 mW
internal               10.971          11.141
switching              5.030           5.331
leakage                0.076           0.071
clock                  5.935           5.935
sequential             7.612           7.702
combinational          2.531           2.905
VDD drop               0.3149 %        0.3134 %
                       2.204 mV        2.194 mV
VSS drop               0.2327 %        0.2333 %
                       1.63 mV         1.63 mV
=====================  ==============  ==============

The wider spread refills about three times as often, which adds 2.9% of
power, most of it in the combinational logic, but the worst nodes lie at
two clock buffers whose current does not change, so the drop is the same
within 0.002 points. The sign-off window therefore stays at the first
window. Against release 1.0 (0.191% and 0.178% over the whole run) the drop
rose because the worst node moved to a phase-3 clock buffer at the tile's
right edge, not because of the window. The top has not yet been measured on
this tile.
