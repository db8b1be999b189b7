Tile timing views for both modes
================================

Sign-off takes one Liberty view of the tile at each corner for every mode.
Until now those views were written from the tile's functional constraints,
so in shift mode the tiles' ``clk`` pins carried no clock and their scan
inputs had no checks. The hand-off views ``tq_shard_slow.lib``,
``tq_shard_fast.lib`` and ``tq_shard_typical.lib`` are now written from
``constraints/tq_shard.views.sdc``, which creates ``core_clk`` on ``clk`` and
``scan_clk0`` to ``scan_clk3`` on their own ports, leaves ``scan_mode`` and
``scan_en`` free and makes the two sets of clocks physically exclusive. Every
clock mux then passes both of its clocks and every scan flop keeps the checks
of both inputs, and the top's case analysis chooses the mode.

The views were written by ``flow/tile/views.tcl`` from the signed-off sixth
tile layout, one corner a session on 4 threads, at commit d63e33f with
``flow/tile/views.tcl`` and ``constraints/tq_shard.views.sdc`` in the form
they were then committed in. The shift-mode views that the top flow reads are unchanged.

What the views hold
-------------------

``write_timing_model`` keeps no mode. Each of the five clock pins becomes a
clock pin with its own insertion delay, and every data pin gets the arcs of
both modes. Against the functional and shift-mode views of the same layout,
every arc of the shift-mode views is repeated to 0.0001 ps at SS and FF, and
every arc of the functional views is repeated except the setup of
``high_water``, ``low_water``, ``now``, ``rel_ready``, ``rst_n`` and
``scan_in``, which is 0.39 to 0.50 ps longer with ``scan_en`` free. The port
budgets, loads and derates of the view's constraints are set aside while
the model is written, so they serve only the slack that the session prints
(12.7 and 5.4 ps at SS, against 13.2 and 5.4 ps before).

.. list-table::
   :header-rows: 1

   * - pins
     - timing groups (related pin)
   * - ``clk``
     - min and max clock tree path, 237.5 and 296.1 ps at SS
   * - ``scan_clk0`` to ``scan_clk3``
     - min and max clock tree path, 222.9 to 241.0 and 265.9 to 288.7 ps at SS
   * - ``ins_*``, ``mem_rdata``, ``now``, water marks, ``rel_ready``, ``rst_n``
     - setup and hold against ``clk`` and against the phase clock of the
       flops behind the pin (``ins_valid`` and ``rel_ready`` against two phases)
   * - ``rel_*``, ``mem_*``, ``ev_*`` and ``occupancy`` outputs
     - rising edge from ``clk`` and from one phase clock
   * - ``scan_in``
     - setup and hold against ``clk`` and against its chain's phase clock,
       five pins a phase
   * - ``scan_out``
     - rising edge from ``clk`` and from its chain's phase clock
   * - ``scan_en``
     - setup and hold against all five clocks, setup 1,317 to 1,427 ps at SS
   * - ``scan_mode``
     - gating checks on both edges of ``clk`` alone (setup 133.3 ps before
       the rising edge at SS)

The ``scan_en`` and ``scan_mode`` arcs are held off at the top, since both
pins are constant in both modes. The view checks a pin by one scalar margin
for each clock edge, the worst of the registers behind it, with no
dependence on the transition that arrives. A clocked output has one delay for
each clock, the latest of its paths, which is used for hold too.

``views.tcl`` now reads each hand-off view back and stops when a data pin
lacks the arcs of either clock or a clock pin lacks its tree path. It passed
on all three views (677 data pins) and failed on the functional and
shift-mode views of the sixth tile, and in a scratch run whose view
constraints held ``scan_mode`` at 0::

    tile: .../tq_shard_slow.lib lacks one mode's arcs at 681 pins: ev_insert (clk); ...

Sign-off on the g1 top
----------------------

Run A took sign-off's timing checks (slack, constrained, sdc, exceptions,
clocks, electrical) on the g1 top with the new views and the top's
constraints as committed, on 2 threads. The scan inputs are now timed in
shift mode, but the model makes the idle clock pins register clock pins in
the other mode (``report.json`` of run A)::

    FAIL  constrained  16 of 19 items passed, 599 s
            fail input_delay/func: 4 inputs have no set_input_delay: scan_clk0, scan_clk1, scan_clk2, scan_clk3
            fail clock/func: 32 register clock pins have no clock: g_shard[0].u_shard/scan_clk0, ...
            fail clock/shift: 8 register clock pins have no clock: g_shard[0].u_shard/clk, ...
            note: nothing fails under the pending row elbaite_tq:constrained:endpoints/shift in signoff 1.6d: remove the row if its fault is mended

A clock pin with checks behind it stays a register clock pin in every mode,
and the check passes it only when it carries a clock or a constant. Run B
added a case analysis for the stopped clocks to the top's constraints, in a
scratch copy of the tree: ``scan_clk0`` to ``scan_clk3`` at 0 in functional
mode, and ``core_clk`` at 0 in shift mode in place of its data budget. All
six checks passed, and nothing fails under either pending row::

    PASS  constrained  19 of 19 items passed, 577 s
            note: nothing fails under the pending row elbaite_tq:constrained:clock/shift in signoff 1.6d: remove the row if its fault is mended
            note: nothing fails under the pending row elbaite_tq:constrained:endpoints/shift in signoff 1.6d: remove the row if its fault is mended

Results
-------

Slack is in ps. The g1 columns are the g1 top's whole sign-off run and the
project's flat timing of the same netlists.

==============================  =========  =========  =========  =========
figure                          g1         run A      run B      g1 flat
==============================  =========  =========  =========  =========
setup, func, SS                 15.6       15.6       15.6       9.0
hold, func, SS                  9.2        9.2        9.9        8.5
hold, func, FF                  2.5        2.5        2.7        6.8
setup, shift, SS                237.8      237.8      237.8      248.0
hold, shift, SS                 17.2       17.2       17.2       16.4
hold, shift, FF                 6.8        6.8        6.8        6.8
hold into tiles, shift, SS      untimed    58.5       58.5       not listed
hold into tiles, shift, FF      untimed    16.0       16.0       10.3
timed endpoints                 39,998     44,990     44,990
constrained items failing       2          3          0
==============================  =========  =========  =========  =========

In functional mode every slack is unchanged within 0.7 ps and every pulse
width within 5 ps, on the same worst paths. Shift mode is judged into the tiles in runs A and B, at 2,752
endpoints on the tile pins, and the overall shift hold equals flat timing's
within 0.8 ps, because its worst paths lie in the top.

At the tile boundary the hierarchical figures agree with flat timing only
where the tile captures. On the worst flat boundary paths, hold into a tile
reads 6.4 to 9.5 ps better than flat (``ins_entry[29]`` of shard 0 at FF in
functional mode, 22.2 against 15.8 ps, and ``now[8]`` of shard 3 at FF in
shift mode, 19.8 against 10.3 ps). That is about what the 5% late derate
gives in flat timing on the tile's own capture tree of about 190 ps at FF,
which the view's margins leave out. Hold out of a tile reads 16 to 36 ps
better than flat (``mem_wdata[99]`` of shard 6 at SS, 44.6 against 8.5 ps,
and ``rel_entry[23]`` of shard 2 at SS in shift mode, 49.0 against 20.6 ps),
because the view gives each output only its latest delay. A session on the
tile alone at FF, with derates off, gives ``mem_wdata[189]`` 213.3 ps on its
earliest path and 225.1 ps on its latest. Setup into ``high_water[5]`` of shard 7 reads 167.9 ps
against 9.0 ps flat. Flat timing has the top's ``_44960_`` (``INVx6``) drive
all eight tiles' ``high_water[5]`` (89.9 fF), and the edge reaches shard 7's
first cell after 290.8 ps of wire at 874 ps of slew, which the view's scalar
margins can't see. The same differences stand in the g1 run with the older
views.

Not run or not checked
----------------------

- The top flow was not run with the new views. Its shift ECO and patch
  stages still read ``tq_shard_shift_*.lib``, whose arcs the new views
  repeat.
- Run B's case analysis went into the top's constraints after these runs,
  together with the new views, and no whole top run has read them yet.
- Only the timing checks were run, and flat timing was not run again.
- The slew at the tiles' input pins is not checked at the top, since the
  view gives them no limit. The 874 ps edge rests on flat timing alone.
- The cause of the 0.4 to 0.5 ps of setup that ``scan_en`` adds was not
  traced.
