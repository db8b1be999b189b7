Elbaite-TQ integration notes
============================

Elbaite-TQ (``elbaite_tq``) is the shaper timer queue of one egress pipe, a
hard block of 386.640 x 300.780 um in ASAP7 that takes one insert stream,
gives eight release streams in deadline order and holds its own spill SRAMs.
Inside, eight copies of the shard tile ``tq_shard`` stand in two rows of four
along a horizontal spine, which holds the shared logic and all the pins.
This guide tells you how to place the block on a chip, clock and reset it,
meet its port budgets, shift its scan chains and feed its supply. What the
ports and registers do is given in the interface guide (Elbaite-TQ interface
guide), and the design behind them in the specification.

This guide describes release 1.2, which is release 1.1 with the ERROR
clear and a narrower deadline window in the top (README, section Status).
Its tile is signed off, and the top's sign-off is open only on two checks
that the ``signoff`` command can't judge on an L-shaped tile (section Known
limits). Every figure in this guide comes from the release 1.2 run (the tile
built at e7e62c7, the top with the flow of fd80090, and the sign-off runs of
both levels) and from the hand-off views that ``make handoff`` built from it
at commit 4bee04d. The ports, the pins and the outline are those of release
1.1. The interface guide says where release 1.1 behaves differently.

Hand-off files
--------------

You build the views with ``make handoff``. The target reads the final
databases, the sign-off folders and the project's own shift-mode IR run of
both levels, and writes them to ``build/handoff/``, which is never
committed. Each source folder is a make variable (``HANDOFF_TOP``,
``HANDOFF_TILE``, ``HANDOFF_TOP_SIGNOFF``, ``HANDOFF_TILE_SIGNOFF``,
``HANDOFF_TOP_SHIFT_IR``, ``HANDOFF_TILE_SHIFT_IR`` and the two shift VCDs),
so you can build the views of any run. ``MANIFEST`` lists every file with
its size, checksum and source, and the commit of the checkout with any
uncommitted work.

================================  ==================================================
file                              contents
================================  ==================================================
``gds/elbaite_tq.gds``            layout of the top merged with the tile's
``lef/elbaite_tq.lef``            abstract: outline, signal pins, supply pins at the
                                  bumps, obstructions
``lib/elbaite_tq_CORNER.lib``     functional timing views, slow, fast and typical
``lib/elbaite_tq_shift_*.lib``    shift-mode timing views, slow and fast
``sdc/elbaite_tq_MODE_*.sdc``     ports-only constraints of each mode and corner
``netlist/*.v``                   netlists of the top and of the tile module
``spef/*_CORNER.spef``            extracted wires of the top and of the tile
``scan/*.chains.json``            chain definitions of the top (188 chains) and of
                                  the tile (20 chains)
``db/*.odb``                      routed databases of both levels
``ir/``                           voltages of every node, activity, summary and
                                  maps of both modes
``readback/``                     logs of the read-back of every view
================================  ==================================================

The corners are slow (SS, 0.63 V, 100 C), fast (FF) and typical (TT). The
block has one set of extraction rules, so the three SPEF files of a level
hold the same wires. The tile's netlist and SPEF are for a flat analysis, in
which you read the tile's SPEF once for each of the eight copies
(``read_spef -path g_shard[k].u_shard``).

Placing the block
-----------------

The outline is a rectangle with its origin at the lower left. Place the
block R0 only. The abstract has no ``SYMMETRY`` line, because neither the
bump sites nor the power mesh are symmetric about an axis of the die, and a
mirrored block would put its supply pins where your bumps can't meet them.

Every pin stands on the two short edges, within the height of the spine
(y from 134.9 to 166.0 um), on M4 and M6:

======  =================================================================
edge    ports
======  =================================================================
left    ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``, the insert
        stream, ``time_tick``, ``time_now``, the AHB-Lite slave,
        ``scan_clk0`` to ``scan_clk3``, ``scan_mode``, ``scan_en``, and
        108 ``scan_in`` and 108 ``scan_out`` pins
right   the eight release streams, and 80 ``scan_in`` and 80 ``scan_out``
        pins
======  =================================================================

The pins are packed closely on both layers, 370 on the left edge and 440 on
the right, so you need a routing channel beside each short edge to fan them
out. The long edges have no pin.

The abstract obstructs M1 to M7 over the whole die, except each pin and one
routing pitch around it, so that you reach a pin from outside the edge. M8
and M9 are obstructed by the block's own power mesh. Route nothing over the
block and place nothing on it. The block's own top signal layer is M7, and
M8 and M9 carry its supply alone.

Supply and bumps
~~~~~~~~~~~~~~~~

The block is fed only through bumps above it, alternating VDD and VSS at a
48 um pitch in both directions. Each bump has a pad of 16 x 16 um:

================  ==========================================================
item              value
================  ==========================================================
bump columns, x   23.5, 71.5, 119.5, 167.5, 215.5, 263.5, 311.5, 359.5 um
bump rows, y      30.39, 78.39, 126.39, 174.39, 222.39, 270.39 um
first bump        VDD at (23.5, 30.39), then alternating along rows and
                  columns
bumps             24 VDD and 24 VSS
================  ==========================================================

Under each pad the M9 mesh has three straps of the pad's own net, and the
pin shapes of ``VDD`` and ``VSS`` in the abstract are those strap pieces (72
shapes a net). Your bump vias must land on them alone, because the straps of
the other net run under the same pad. From M9 the supply reaches the logic
through the mesh of 2 um straps (M9 upright, M8 across, each net every
6 um), M7 straps of 0.544 um every 10.8 um, the tiles' own M5 and M6 grid
and the spine's M5 and M6 straps and M1 and M2 rails.

Clocks
------

======================  ==========  ============================  ==========  ==========  ======
clock                   period      rising edge                   setup unc.  hold unc.   mode
======================  ==========  ============================  ==========  ==========  ======
``core_clk``            1.111 ns    0                             35 ps       8 ps        func
``hclk``                2.0 ns      asynchronous to ``core_clk``  60 ps       8 ps        func
``scan_clk0`` to ``3``  10 ns       0, 2.5, 5 and 7.5 ns, 50%     200 ps      8 ps        shift
======================  ==========  ============================  ==========  ==========  ======

In functional mode you hold ``scan_mode``, ``scan_en`` and the four shift
clocks at 0. The block's constraints hold the stopped clocks low in each
mode (the shift clocks in functional mode and ``core_clk`` in shift mode),
because each tile's clock pins pass both kinds of clock to its registers.

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin, and the block's constraints take the
register whose arrival is nearest the mean. The block has a long internal
tree, so you balance your own clock tree with each clock pin of the block
as a sink with this insertion delay, early to late with the 5% derates:

==========================  ==============  ==============  ==============
arrival at the register     slow            typical         fast
==========================  ==============  ==============  ==============
``core_clk``                793.1-912.9 ps  583.7-668.6 ps  464.1-529.9 ps
``hclk``                    93.7-114.6 ps   69.6-84.0 ps    56.2-67.2 ps
``scan_clk0``, shift mode   559.6-650.6 ps                  305.3-351.2 ps
``scan_clk1``, shift mode   687.7-791.5 ps                  398.4-455.8 ps
``scan_clk2``, shift mode   563.7-649.5 ps                  298.2-342.7 ps
``scan_clk3``, shift mode   704.8-812.9 ps                  405.9-466.1 ps
==========================  ==============  ==============  ==============

These arrivals are measured from the clock pin with no driver in front of
it, in the sessions that write the timing views, and each ports-only SDC
carries those of its corner.

Resets
------

Both resets are active low and asynchronous, and each passes a two-stage
synchronizer inside the block, so you can assert and release them at any
time. What each one clears is given in the interface guide, section Resets.

==============  ==================================  ==================================
reset           minimum time low                    ports while in reset
==============  ==================================  ==================================
``core_rst_n``  16 ``core_clk`` and 8 ``hclk``      ``insert_ready`` and every
                cycles                              ``release_valid`` low from the 4th
                                                    ``core_clk`` edge after the fall
                                                    to the 5th after the rise
``hresetn``     16 ``core_clk`` and 8 ``hclk``      ``hreadyout`` high from the 3rd
                cycles                              ``hclk`` edge after the fall
==============  ==================================  ==================================

Both clocks must run while a reset is low, since the minimum counts cycles
of each. A reset input must reach its synchronizer within one period of its
own clock (1,111 ps and 2,000 ps), and it has no hold check.

Ports
-----

Every port is registered inside the block next to its pin. The budgets
below are the outside delays that the block was signed off with, counted
from the mean register arrival of the clock:

=================  ==========================================  =========  ========  ========
interface          ports                                       clock      in (ps)   out (ps)
=================  ==========================================  =========  ========  ========
insert             ``insert_valid``, ``insert_data[34:0]``,    core_clk   445       445
                   ``insert_ready``
time               ``time_tick``, ``time_now[19:0]``           core_clk   445       445
release            ``release_ready[7:0]``,                     core_clk   555       555
                   ``release_valid[7:0]``,
                   ``release_data[263:0]``
AHB-Lite           ``hsel``, ``haddr``, ``htrans``,            hclk       900       900
                   ``hwrite``, ``hsize``, ``hwdata``,
                   ``hready``, ``hreadyout``, ``hresp``,
                   ``hrdata``
every data port    in shift mode                               scan_clk0  1,000     1,000
=================  ==========================================  =========  ========  ========

The minimum outside delay is 0 ps everywhere. Every port was signed off
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. In functional mode
``scan_in`` is held at 0 and ``scan_out`` is not timed. The AHB-Lite
registers, their wait states and the ERROR response during a core reset are
given in the interface guide, section AHB-Lite registers.

Timing views and constraints
----------------------------

Each Liberty view was written by ``write_timing_model`` in an OpenROAD
session of its own, on the routed top with its extracted wires and the
tiles' views of that corner, from the mode's constraints without their
``set_driving_cell``, since a driving cell would count into every input
arc. Note that the arcs carry no OCV derate: a view written with and
without the block's 5% derates gives the same arcs. Apply your own
derates to the block's arcs. The supply nets appear in the views as plain
input pins ``VDD`` and ``VSS``.

Integration gets a shift-mode view at the slow and fast corners. In
functional mode ``scan_in`` is held at 0 and ``scan_out`` is not timed, so
the functional views have no arc on a scan port, and without a shift-mode
view your scan controller's paths to ``scan_in`` and from ``scan_out`` would
go untimed. Those paths are short and clocked by four phases, so their hold
at the fast corner is the check that matters. The shift-mode views read
the tiles' own shift-mode views, since the tiles' chains end at the top's
scan ports. No typical shift-mode view is written, because shift timing is
judged at the slow and fast corners alone.

The SDC files are the block's mode constraints in ports-only form. They
name no register or tile pin and set no driving cell. Each port delay is
written against the clock pin and includes the arrival at the register that
the budgets count from, the late arrival in a maximum delay and the early
one in a minimum delay, so one file serves one corner. Use them to time the block's netlist and SPEF in
your context, or to check your own paths against the block's budgets.

With no driver in front of the inputs, the view sessions read a worst
hold of +19.2 ps at slow, +17.3 ps at typical and +10.1 ps at fast in
functional mode, and +19.2 ps and +10.1 ps in shift mode; sign-off, with
its ``BUFx4`` drivers, reads +19.2, +17.3 and +10.1 ps in both modes over
the whole block, the fast corner's worst inside the block, into shard 6's
SRAM write data.
Your drivers and wires into the block must give at least the delay that
the views' hold arcs ask for.

Scan
----

==================  =====  =====  =================================================
port                dir    width  use
==================  =====  =====  =================================================
``scan_clk0`` to 3  in     1      shift-phase clocks
``scan_mode``       in     1      1 in shift mode, 0 in functional mode
``scan_en``         in     1      1 in shift mode, 0 in functional mode
``scan_in``         in     188    chain inputs
``scan_out``        out    188    chain outputs
==================  =====  =====  =================================================

The block has 188 chains, each on one shift phase, with no lockup latch.
Chains 0 to 159 run through the tiles (tile chain ``i`` of shard ``k`` is
chain ``20k + i``, and five of each tile's chains are on each phase), and
chains 160 to 187 are the top's own, seven on each phase. A chain holds 291
to 314 flops. Every stage is an ``SDFH`` flop, which has only QN, so each
stage inverts the bit it passes on.

``scan/elbaite_tq.chains.json`` gives each chain's index, its ``scan_in``
and ``scan_out`` ports and its length. A top chain lists its phase, clock
and flops. A tile chain names its tile instance and its chain in the tile,
whose phase, clock and flops stand in ``scan/tq_shard.chains.json``.

Shift runs in four phases a quarter period apart, so that no edge clocks
more than about a quarter of the flops:

=====  ==============  =============  ======================================
phase  clock           rising edge    chains
=====  ==============  =============  ======================================
0      ``scan_clk0``   0 ns           5 of each tile's, 7 of the top's (47)
1      ``scan_clk1``   2.5 ns         5 of each tile's, 7 of the top's (47)
2      ``scan_clk2``   5.0 ns         5 of each tile's, 7 of the top's (47)
3      ``scan_clk3``   7.5 ns         5 of each tile's, 7 of the top's (47)
=====  ==============  =============  ======================================

To shift, you hold ``scan_mode`` and ``scan_en`` at 1 and ``core_clk`` and
``hclk`` at 0, and run all four shift clocks at 10 ns with 50% duty. Drive
each chain's ``scan_in`` and sample its ``scan_out`` 1.25 ns after the rising
edge of the chain's own phase, so that no port changes near an edge of any
phase. This is how the shift simulation drives the final netlist, and it
passed through all 188 chains in the release 1.2 run. A full load takes 314 edges of
each phase. The block has no constrained capture mode: ``scan_en`` at 0 with
``scan_mode`` at 1 is neither timed nor simulated.

Power and IR drop
-----------------

The functional figures come from sign-off's run of the peak workload on the
final netlist (inserts every cycle with random deadlines, every shard
releasing, spilling and refilling), counted over the workload's measurement
window alone (6,966 to 24,758 ns of the run, where the bench measures the
insert rate at a spread of 1,024 ticks), so warm-up and drain are left out. The shift figures come from the
project's own shift-mode check, with the activity of a random-fill shift.
Drops are static, at the typical corner (0.7 V), with the bump feed points
as ideal supplies for the top and the M6 pins for the tile.

=====  ==========  ===========  ===========  ==========  ==========  ===========  ===========
mode   top total   top's cells  eight SRAMs  one tile    top VDD     top VSS      tile worst
=====  ==========  ===========  ===========  ==========  ==========  ===========  ===========
func   176.36 mW   23.72 mW     24.01 mW     16.08 mW    1.150%      1.084%       0.315%
shift  37.31 mW    5.31 mW      3.24 mW      3.60 mW     0.379%      0.386%       0.077%
=====  ==========  ===========  ===========  ==========  ==========  ===========  ===========

The drops of the two levels add. The specification allows 3% per rail at
1.25 times the workload, shared as 2.5% for the top and 0.5% for the tile,
which is 2.0% and 0.4% at the workload itself. Scaled by 1.25, the worst
rail of each level takes this much:

=====  =======  =======  ===========  ===========
mode   top      tile     both levels  left of 3%
=====  =======  =======  ===========  ===========
func   1.437%   0.394%   1.831%       1.169%
shift  0.483%   0.096%   0.579%       2.421%
=====  =======  =======  ===========  ===========

The drop of your bumps, package and board is not in these figures. If your
budget for the block's supply is the same 3%, what is left in the last
column is yours.

.. image:: images/elbaite_tq_ir_func.png
   :alt: static drop of the top in functional mode, VDD and VSS

.. image:: images/elbaite_tq_ir_shift.png
   :alt: static drop of the top in shift mode, VDD and VSS

In functional mode both rails have their worst node at one ``BUFx24``
repeater in shard 3's notch, at (327.7, 176.6) um, which stands out from the
rest of the map; elsewhere the drop is largest along the lower edge of the
lower row's notch regions, near y = 69 um, and along the spine. In shift
mode the worst nodes lie on that lower edge, VDD at a ``BUFx24`` repeater
in shard 7's notch at (294.2, 69.1) um and VSS in shard 4's notch at
(94.6, 68.9) um. Each tile is one sink at the top, so the maps show its
drop at one node, and its own drop is in the table above.

The activity behind the figures, as transitions per cycle of the fastest
register clock:

=====  ==========  =================  ========================  ============
mode   level       register outputs   registers that toggled    other pins
=====  ==========  =================  ========================  ============
func   top         0.022              73.1%                     0.075
func   tile        0.083              66.2%                     0.091
shift  top         0.504              100%                      0.452
shift  tile        0.502              100%                      0.406
=====  ==========  =================  ========================  ============

The functional rates are averages over the workload's measurement window,
where the busiest registers toggle in every cycle (1.000 at most). Each SRAM is charged 3 mW in
functional mode, the specification's estimate at full rate: its Liberty
view gives 2.55 mW (clock, pins and leakage) and sign-off adds 0.45 mW. In
shift mode each SRAM counts only its Liberty view, 0.41 mW. The SRAM has a
typical view only, so its power and every IR figure above are estimates.

Known limits
------------

- The top is not signed off in full. Its sign-off run gave
  ``SIGNOFF OPEN elbaite_tq (not signed off): 27 passed; open: placement,
  macros``: both checks take the tile's bounding box, so every notch cell
  counts as a macro overlap (59,741), and check_placement stops with a
  range error on this floorplan's rows. The own check ``own-notch-overlap``
  stands in (0 instances on a tile's L body), and the flow legalizes with
  detailed placement at every stage. Shift-mode timing into the tiles'
  scan pins is judged by sign-off (the tiles' views serve both modes) and
  by the project's flat timing of both netlists.
- Insert throughput meets 990 per 1,000 cycles in the peak workload at
  deadline spreads of 1,024 and 4,096 ticks (the bench gives 998 and 999
  with seed 1, over 16,000 cycles after a warm-up of 6,000). It does not at
  6,144 ticks, about 24 stored blocks a shard, where partial blocks fill the
  32 slots. Over 200,000 cycles after a warm-up of 50,000, eight draws of
  the workload (seeds 1 to 8) gave a steady rate there of 902 to 914 on the
  RTL and 910 to 917 in the reference model, and at 8,192 ticks 771 to 799
  and 789 to 800 (run record Insert throughput in the peak workload, section
  Wide spreads). These ranges are the spread of the draws measured, not a
  bound: a single draw can fall well below them while one full shard holds
  the whole insert stream. This is a limit of the slot count at a sorter
  depth of 48.
- The SRAM has a typical view only. Timing on SRAM paths rests on that view
  with a 10% derate, and SRAM power and every IR figure are estimates.
- Hold margins at the fast corner are small: +10.1 ps in both modes at
  sign-off, and +8.0 ps functional and +8.3 ps in shift mode in flat
  timing of both netlists.
- The shift-mode views depend on the tiles' shift-mode views, which only
  the top flow reads and sign-off does not judge.
