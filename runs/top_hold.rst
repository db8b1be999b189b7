The h1 trial: hold repaired ahead of detailed routing
=====================================================

Until the g1 run the top's post-route stages did most of the hold work.
The shift ECO stage put in about 960 hold cells on the extracted wires and
then routed every net again, and the patch stage after it needed 100 delay
cells on the final wires. This trial moves the bulk of both modes' hold
repair onto the global routes and leaves the post-route stages to patch.
It was judged at global route, then routed and patched, on copies of the g1 run's own
databases in a scratch build (8 threads, ``nice -n 10``). Every figure
below names the session that made it. The flow was the worktree at
d63e33f with the uncommitted changes listed under Fixes.

Causes read on the g1 top
-------------------------

**Functional hold, +2.5 ps at FF.** The five worst endpoints in
sign-off's ``func/FF/hold.rpt`` are release-port data registers that
``release_ready[4]`` and ``release_ready[7]`` reach through a wire buffer,
a NOR2 and an AOI21::

    Startpoint: release_ready[4] (input port clocked by core_clk)
    Endpoint: g_shard[4].u_release_port.release_data[3]$_DFFE_PP_
     0.4755   input external delay (mean arrival)
     0.5600 ^ g_shard[4].u_release_port.release_data[3]$_DFFE_PP_/CLK
     0.0025   slack (MET)

The capture register stands on group 2's tree, 85 ps after the mean arrival
that the port budget counts from, and the endpoint has 284.7 ps of setup
slack at SS, so a delay cell was free to go there. No stage aimed at it
after the last full reroute. The functional ECO's rounds stop at 2 ps, the
shift ECO then routed every net again, and the setup ECO's hold swaps aim
at 1 ps after its threshold swaps (``top: 0 cells swapped one flavour
slower for hold, worst hold 1.5 ps``). The patch stage timed shift mode
alone.

**Shift-mode hold, +6.8 ps at FF on wd_in[37] of shard 3's SRAM.** The pin
is fed from ``wdata_q[37]`` through an INVx2 and a wire buffer, with the
SRAM's 50 ps hold time and its clock 73 ps after the register's. The patch
stage refused every SRAM pin (``wd_in[37] ... left at 6.7 ps ... an SRAM
pin``), since a cell put at the pin lands on the SRAM, which has no rows.

**Functional setup, -189.3 ps after the shift ECO.** The shift ECO's
``repair_timing -hold`` put HB4xp67 cells on the long nets from four tile
event outputs into the counters: ``hold11643`` on shard 6's ``ev_insert``,
``hold11670`` (behind ``hold11603``) on its ``ev_late``, ``hold11678`` on
its ``ev_release`` and ``hold11591`` on shard 7's ``ev_spill``. Each drives
8 to 10 fF with 205 to 255 ps of output slew and costs 188 to 202 ps at SS.
On the functional ECO's database these pins had 71.2 to 118.4 ps of
setup slack, above the 60 ps guard, so none was listed, and the guard took
out only the five cells whose loads were listed. The guard compared a
slack with a fixed margin and never with the delay of the cell that the
repair picked, and ``repair_timing`` times shift setup alone (248 ps of
slack). The setup ECO then swapped the four cells to SLVT.

**Shift-mode hold on the global routes.** ``groute_shift.tcl`` timed the
tiles by their functional views, which leave the scan pins unchecked, and
without the boundary derates, so it read -3.6 ps where the same database
reads -72.0 ps at SS and -31.5 ps at FF with the shift-mode views and the
derates. Its ``repair_timing -hold``, like the functional one in
``groute.tcl``, put in no cell at all (``Buffers 0`` in both logs, then
RSZ-0064). In this OpenROAD build a hold repair on global routes that
does insert cells runs the legalizer on its own, which takes each tile's
outline as taken, so it stopped the first trial here with ``[ERROR
DPL-0017] cannot place instance g_shard\[0\].u_spill_ram.mem_rdata\[250\]``.

**From estimates to extracted wires.** Between the g1 global routes
(``8_groute_shift.odb``) and the extracted route (``9_route.odb``), the
tiles' shift clock pins arrive 0 to 43 ps later at FF and the top's
registers 15 to 28 ps earlier, so every tile input loses 2 to 73 ps of
shift-mode hold. The other endpoints move little:

====================================  ============  ===========  ========
endpoints under 60 ps, shift mode FF  count         99th (ps)    max (ps)
====================================  ============  ===========  ========
top registers, D pins                 3,582         3.7          12.6
top registers, scan inputs            8,263         9.6          23.1
SRAM pins                             1,705         15.7         26.3
tile inputs other than scan           611           62.4         70.0
tile scan inputs                      39            72.6         72.8
====================================  ============  ===========  ========

In functional mode the tile inputs lose up to 22.8 ps at FF and the rest
up to 20.9 ps.

Fixes
-----

- Every session that times shift mode reads the tiles' shift-mode views
  through one procedure (``use_shift_views`` in ``flow/top/settings.tcl``),
  and the flow names them in ``TOP_TILE_SHIFT_LIB`` alone.
- Hold on both global-route stages is repaired by delay cells in front of
  the endpoints (``hold_cells_at_endpoints`` in ``flow/top/boundary.tcl``),
  with the boundary derates. A tile's input takes its cell at the pin, an
  SRAM pin at the pin's driver.
- The route margin stands at the tiles' clock pins alone, as extra hold
  uncertainty: 70 ps in shift mode and 20 ps in functional mode, on top of
  the 15 ps hold margin.
- Functional setup guard: ``groute.tcl`` writes the setup slack at SS of
  every input pin under 400 ps, and a shift-mode cell stays only where the
  pin's slack less the cells' measured delay at SS is 30 ps or more; a cell
  over that goes one size down, then out.
- After detailed routing nothing routes every net again. The setup ECO
  works on the route's own extraction, and ``eco.tcl`` (rewritten) puts
  delay cells in front of the endpoints still under 10 ps, first in
  functional mode and then in shift mode, SRAM pins included, and buffers
  any net still over 300 ps of slew. The patch route then routes only the
  nets that these cells change.

Results on the global routes
----------------------------

From the g1 run's ``7_shift.odb`` (``groute``, 449 s) and its own
``8_groute.odb`` (``groute_shift``, 368 s), both at 8 threads. The log
lines::

    top: func_hold round 1, 2535 delay cells, 28 endpoints without setup room
    top: 2753 functional hold cells on the global routes
    top: repaired on global routes, worst slack -11.1 ps, hold -7.6 ps
    top: shift mode on global routes, hold at the slow corner -69.0 ps at g_shard[3].u_spill_ram.wdata_q[37]$_DFF_P_/D
    top: shift_hold round 1, 960 delay cells, 14 endpoints without setup room
    top: 1343 shift-mode hold cells on the global routes
    top: shift mode repaired, hold at the fast corner 8.0 ps at g_shard[4].u_queue.store[2][29]$_DFFE_PP_/SI
    STATUS: global route, shift mode: overflow 0, WNS 205 ps, hold 8 ps

Both final databases were then timed in sessions of their own on the
global-route estimates, with the boundary derates and without the route
margin (shift mode on the shift-mode views):

==========================================  ===============  ===============
figure on ``8_groute_shift.odb``             g1               this trial
==========================================  ===============  ===============
functional setup at SS                      -15.9 ps         -14.7 ps
functional TNS at SS                        -30.5 ps         -14.7 ps
functional hold at SS                       -35.8 ps         +13.3 ps
functional hold at FF                       -14.2 ps         -5.0 ps
shift setup at SS                           +205.6 ps        +205.5 ps
shift hold at SS                            -72.0 ps         +19.7 ps
shift hold at FF                            -31.5 ps         +8.0 ps
endpoints under 0 ps, func FF / shift FF    363 / 53         3 / 0
hold cells added on the global routes       0 and 0          2,753 and 1,343
global-route overflow                       0                0
==========================================  ===============  ===============

The three functional misses at FF are ``release_data[28]``, ``[29]`` and
``[30]`` of shard 3's release port (-5.0 ps), which keep 51.6 to 58.9 ps
of setup slack at SS and so get no delay cell under the 30 ps guard.
Applying each endpoint's g1 loss from estimates to extraction to these
figures leaves 15 endpoints under 0 ps in shift mode at FF (worst -9.7 ps
at ``g_shard[3].u_shard/now[13]``) and 3 in functional mode, against 360
and 52 on the g1 route before its ECO stages.

Detailed route and the post-route stages
----------------------------------------

The global-route result was good and 45 GB stood free, so the route ran
(``route``, 3,102 s, 8 threads, peak about 15.9 GB) and the post-route
stages after it, each from the scratch build's own databases::

    STATUS: detailed route: 1 router markers
    top: setup ECO on 9_route, worst slack -43.2 ps, total -214.4 ps, hold -4.9 ps
    top: setup ECO swapped 130 cells, worst slack 15.8 ps, total 0.0 ps
    top: 189 input pins at 300 ps of slew or more, 92 drivers swapped to LVT, worst slack 15.8 ps
    top: 6 cells swapped one flavour slower for hold, worst hold -1.4 ps, setup 15.8 ps
    top: pin hwdata[13] moved -0.064 um on M6, 0.038 um from a strap
    top: 75 nets over 300 ps of slew buffered
    top: func hold round 1, 24 delay cells, worst slack 15.8 ps, hold 0.4 ps
    top: g_shard[3].u_release_port.release_data[2]$_DFFE_PP_/D left at 0.4 ps of hold: functional setup 47.4 ps
    top: shift mode on 9_eco_patch_func, hold at the fast corner -3.0 ps at g_shard[7].u_shard/ins_valid
    top: shift hold round 2, 2 delay cells, worst slack 245.6 ps, hold 10.0 ps

The one router marker is the g1 run's, ``hwdata[13]`` against a VSS
strap on M6, which the functional hold session now mends by moving the pin
and routing its net in the patch.

=============================================  ======================  ======================
figure                                         g1                      this trial
=============================================  ======================  ======================
functional setup on the route, before swaps    -32.7 ps                -43.2 ps
threshold swaps for setup                      364 (on rerouted wires) 130
functional hold at FF on the route             -7.1 ps                 -4.9 ps
shift hold on the route, SS / FF               -67.0 / -102.5 ps       +23.1 / -3.0 ps
post-route hold cells, functional mode         about 1,200 and a       24
                                               reroute of every net
post-route hold cells, shift mode              960 + 56, then 100      12
nets routed after detailed routing             every net, then 179     217
=============================================  ======================  ======================

The g1 figures on the route are from sessions on its ``9_route.odb`` with
the functional ECO's extraction of it; the trial's shift figure is after
the functional patch, on estimates for the patch's new nets.

The patch route did not close. After 64 iterations over the 217 changed
nets, with 49,514 nets held as special wiring, three shorts on M2 stood,
each between a new net and a held one, so the route step stopped before
any merge (``9_eco_patch_drc.rpt``)::

    violation type: Short
        srcs: net:_06209_ net:net13108
        bbox = (93.3790, 69.4260) - (93.4160, 69.4440) on Layer M2

The new nets are numbered from the session that put in the 75 slew
buffers and the 24 functional delay cells. The g1 patch routed 179 short
nets of delay cells alone and closed, so the slew buffers, whose long nets
are routed again among held wires, were the first suspect. A later
session on ``9_eco_patch_placed.odb`` traced each short to the output net
of a slew buffer, within 0.3 um of that buffer::

    net13089 driver eco_slew_2513117 BUFx6f_ASAP7_75t_L at 29.646 149.58
    net13108 driver eco_slew_4413136 BUFx6f_ASAP7_75t_L at 93.15 69.39
    net13107 driver eco_slew_4313135 BUFx6f_ASAP7_75t_L at 383.994 164.7

Their loads are the ``low_water[0]`` pins of the eight tiles, shard 4's
SRAM pin ``wd_in[34]`` and shard 2's ``scan_in[5]``, and each short is with
a held net's M2 wire beside the buffer, so the buffers stand where held M2
wiring leaves their output pin no access.

Not run
-------

- The merge, the extraction and timing of the patched database, the
  final stage, the GDS and any sign-off or flat-timing run on this build.
  No figure here comes from sign-off.
- A second patch round with the slew buffers left out or placed clear of
  the held M2 wires.
- The functional setup guard of the shift-mode repair was checked against
  the g1 cause (the four cells above) only by reading; no rerun of the g1
  ECO stages was made.
- The route margins (70 ps and 20 ps at the tiles' clock pins) come from
  one layout, the g1 route. A rebuilt top will move its clock nets, and
  the margin must be measured again on its first route.
- The setup check of ``tile_route_margins`` ran in the two stages in a
  weaker form (worst setup slack of the design), which the later form
  (every tile input's setup slack) replaced. A session with a wrong setup
  figure stopped with ``the tiles' clock pin uncertainty moved the setup
  slack at their inputs (7063.256348 to 7263.256348 ps)``, and one with the
  right figure passed.

Second patch trial
------------------

A second trial ran the functional and shift patch sessions and the patch
route again from the same databases, with two changes to the flow: the
slew buffers now take only sites that no held M2 wire crosses (they stood
up to 12 um from their drivers, against 2.4 um before), and the router's
check on the merged database runs over 50 um windows that the changed
wires cross, grown by 1 um, instead of one box around each net. The
sessions read the top's constraints as they are now (stopped clocks held
low, 320 ps transition limit) and the sixth tile layout's views.

The functional session put in the same 75 slew buffers and 24 delay cells
(hold +0.6 ps at FF), and the shift session 12 delay cells (hold +10.0 ps
at FF). The patch route closed::

    top: 217 nets to route, 49514 held as special wiring, 0 keep-outs
    top: 217 nets routed with 0 router violations, their wires in 9_eco_patch.wires.tcl

The first merge of this trial was stopped by the kernel when memory ran
out: the check's one joined box covered the whole die, because the slew
buffers of ``low_water``, ``high_water`` and others feed all eight tiles,
and the check took 37 GB beside a 14 GB route. Over 24 windows it took
7.6 GB and 3.6 minutes, and found 105 distinct markers, each naming a
routed net:

=============================  =======
marker                         count
=============================  =======
Corner Spacing (M2, M3)        91
Lef58EolKeepOut                9
Metal Spacing                  3
Lef58SpacingEndOfLine          2
=============================  =======

Fourteen of them lie between two routed nets, which the stage takes as an
error, so no keep-out round ran and the patched database was not timed or
signed off. The earlier 179-net patch of the g1 run met 6 markers, all with
held nets. Most of the new ones lie where the slew buffers' long nets were
routed again among held wires (for example around x 350 to 380 um, y 140
to 166 um, beside the right end of the spine), so the next step is to keep
those nets' wires, which the buffers only shorten at the driver, or to
mend slew before detailed routing.

The ECO script against its earlier form
---------------------------------------

``flow/top/eco.tcl`` is now the patch session of each mode. Against the
form that built the g1 top, it:

- runs no ``repair_design`` and no ``repair_timing -hold`` on the extracted
  wires, deletes no wire, routes no net again and taps no bare row;
- no longer resizes input buffers to BUFx6f, and instead puts a BUFx6f at
  the driver of any net still at 300 ps of slew or more, on free sites;
- never legalizes, so no cell that stands moves (new cells go on free
  sites by ``place_on_free_sites``);
- puts HB1xp67 delay cells in front of endpoints under 10 ps in both modes
  (the earlier targets were 2 ps in functional and 15 ps in shift mode), up
  to four rounds, SRAM pins included at their drivers;
- guards setup by the endpoint's own functional slack of at least 50 ps,
  and 40 ps of shift setup in shift mode, in place of 40 ps in the
  session's own mode and the list of worst-path pins;
- hands the shift session the functional session's patched endpoints
  through the guard file, in place of the ``setup_pins`` file;
- moves pins away from the supply straps in the functional session, and
  leaves their nets to the patch route;
- writes the placed database and the list of nets to route, and leaves the
  routing to ``patch_route.tcl``. Its insertion step replaces the patch
  stage's own, and ``patch.tcl`` keeps only the guard session.

Keep-out rounds and the hold path's own input (h6 rounds, h7 session)
---------------------------------------------------------------------

Two changes to the patch stage were tried on the h1 trial's databases
(g1 run, sixth tile layout) before the t8 top used them (flow at e139cb8).

The merge now turns every marker of its check into a keep-out for the next
round, those between two routed nets and those on one routed net alone
included, and the rounds fail when a round finds no fewer markers than the
one before. Each round routes every changed net again (217 nets, 4
threads beside the t8 route)::

    round 1 merge: 108 markers (94 with held nets, 14 between routed nets), 100 boxes kept out
    round 2 merge: 11 markers (11 with held nets, 0 between routed nets), 11 boxes kept out
    round 3 merge: 4 markers (4 with held nets, 0 between routed nets), 4 boxes kept out

The 14 markers between routed nets did not come back once they were kept
out. Each round took about 35 minutes at 4 threads.

An endpoint without the setup room for a delay cell can now take the cell
on a gate input behind it that only its hold path crosses
(``hold_side_pin`` in ``flow/top/eco.tcl``). The stage walks back from the
endpoint through the gates that drive it, along the input with the worst
hold slack, and takes the first input that keeps the 50 ps guard plus
30 ps for the cell. The release ports' data registers are such endpoints:
their hold path at FF runs from ``release_ready`` through the port's NOR2
into the A2 input of an AOI21, and their setup path at SS comes through
the AOI21's other inputs (read on the t8 global routes, ``diag`` session:
setup through an OR2x4 and an OA211 into the AOI21, hold through the
NOR2). The functional patch session on the h1 databases (h7) then gave:

=====================================  ==========  ==========
figure                                 h1 trial    h7 session
=====================================  ==========  ==========
delay cells                            24          25
on a gate input behind the endpoint    0           1 (``_33522_/A2``, endpoint setup 47.6 ps)
functional hold at FF after the patch  +0.6 ps     +10.0 ps
worst functional setup at SS           +16.1 ps    +16.1 ps
=====================================  ==========  ==========
