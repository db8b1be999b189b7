Top flow scripts rewritten
==========================

The top's floorplan, clock tree, patch placement and patch wiring scripts
(``flow/top/floorplan.tcl``, ``clocks.tcl``, ``sites.tcl`` and
``wires.tcl``) were rewritten as plain sequences of tool commands. Single-use
procedures became steps of their own, the tiles, SRAMs and notch groups are
found by ``get_cells`` queries, the clock pins by ``get_pins */CLK``, and the
wire decoder's opcodes are named once. Every procedure that another script
calls keeps its name and arguments, and every ``top:`` message and written
file keeps its format.

Each stage that sources a rewritten script was run again from the g1 run's
own inputs (``1_synth.v``, ``5_place.odb``, ``9_eco_setup.odb`` and its SPEF,
on the sixth tile layout's views) at 8 threads, first with the scripts of
commit d63e33f and then with the rewritten ones, and the DEF of each was
compared with the g1 run's.

=========================================  ===============  ==============  ===============
stage                                      old against g1   new against g1  time, peak (new)
=========================================  ===============  ==============  ===============
floorplan (``floorplan.tcl``)              identical        identical       7 s, 0.5 GB
clock tree (``clocks.tcl``)                identical        identical       426 s, 1.6 GB
patch guard and insert (``sites.tcl``)     identical        identical       349 s, 2.1 GB
patch route and merge, 3 rounds            identical        identical       543 s, 7.2 GB
(``wires.tcl``)
=========================================  ===============  ==============  ===============

The stage reports matched too (the outline and notch tables, the clock
report, the setup guard, the keep-outs and the router's check reports), and
the SPEF differed only in its date line. As a control, a scratch copy that
only reversed the order in which cells join a notch group gave a floorplan
DEF that differed from g1's in 1,064 lines, so the comparison sees a change
of order alone.

The rewritten scripts rely on ``get_cells`` and ``get_pins`` returning
instances in database order, which holds in this OpenROAD build. Not
exercised by these runs: the fallback in ``place_on_free_sites`` that places
a cell under wires (all 100 cells found a clear site), the patch route with
no changed net, and the clock tree with the tiles as black boxes.
