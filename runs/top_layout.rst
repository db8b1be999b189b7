Top level from placement to global routing
==========================================

These runs took the top (``elbaite_tq``) from its synthesized netlist
through scan, placement, the clock tree and repair to global routing with
``make top-groute`` on 4 threads. Global routing left overflow, so detailed
routing, fill, the final database, the GDS, the chain file and the early IR
on the routed stage have not run on the top.

The early runs used the tile's development abstract (first 100.224 x
142.560 um, then 95.040 x 133.920 um) with the tiles as black boxes
(``TOP_TILE_LIB=``). The last run, recorded in the tables below, used the
routed tile's views in ``build/tq_shard/views`` (LEF and the slow, fast and
typical Liberty) and the top netlist synthesized at 00:10 (8,624 flops). The
die is 386.640 x 300.780 um. The SRAM has a typical view only, so every
figure on an SRAM path is an estimate.

Scan
----

The scan stage swaps every ``DFFHQNx1`` for ``SDFHx1`` before the power grid
and keeps each flop in its region group. The phases come from the timer in
shift mode, because the fabric mux and group 2's mux take ``scan_clk2``
through an AND gate, which a trace back from the clock pin does not pass::

    top: swapped 8624 flops for scan flops
    top: phase 0 holds 2161 flops (25.1%)
    top: phase 1 holds 2171 flops (25.2%)
    top: phase 2 holds 2163 flops (25.1%)
    top: phase 3 holds 2129 flops (24.7%)
    top: 28 chains of 304 to 311 flops, shortest 97.7% of the longest

Every synchronizer first stage (``u_core_reset``, ``u_fabric_reset`` and
both ``u_sync``) stands mid-chain. The stage refuses a chain that ends on
one. With the stitcher's own avoidance turned off and one chain's last flop
named as a synchronizer, it stopped with ``chain 160 ends on the
synchronizer stage``.

Placement
---------

With the core reset copied per shard, the reset input has +308 ps after
repair, where the planned-size placement missed by 1,150 ps. The worst
placed path is now the insert steering's checked entry. It leaves
``u_steer.head_fresh``, ``head_data`` or ``u_time_base.time_now``, passes the
window check and clamp, and reaches the queues of all eight shards along the
spine in the same cycle::

    Startpoint: u_steer.head_fresh$_SDFF_PN0_
    Endpoint: g_shard[3].u_queue.store[1][11]$_DFFE_PP_
                               -619.49   slack (VIOLATED)

About 450 ps of that is wire buffers along the spine. Timing-driven global
placement, meant to pull the steering toward the middle of the spine, made
no progress in its second repair pass (over 15 minutes at ``Remaining 36237``)
and was dropped. Setup repair after the tree brings the path to -56 ps by
sizing and Vt swaps. A register on ``push_entry`` in the RTL would end it.

Clock tree
----------

Three muxes stand in series between ``core_clk`` and each register (the
AND gate that synthesis shared between groups 0, 1 and 3, then the group's
AO21), and the tree builder makes a separate tree on each net between them.
With RVT buffers the insertion delay was 741 to 757 ps at the slow corner.
LVT buffers and, for each SRAM, a copy of the leaf buffer nearest its clock
pin in place of a tap on the leaf net, gave 620 to 636 ps with the tiles as
black boxes.

With the tile's views, the tree builder reads the tile's internal latency
(196 ps slow, 110 ps fast) from the view. Its tile pins then put the tiles'
registers 11 to 76 ps after the top's. The balancing step delayed the core
muxes by three buffers (23 ps each). The report
(``build/elbaite_tq/reports/6_cts_clock.rpt``) gives, at the slow corner:

===============================  ====================
figure                           value
===============================  ====================
group means, core clock          683 to 711 ps
skew inside a group              48 to 182 ps
spread of the group means        28 ps
tile registers (pin + internal)  670 to 735 ps
SRAM clock pins                  +1 to +92 ps after
                                 their group's mean
fabric clock                     134 ps, 15 ps skew
===============================  ====================

Groups 1 and 3 have 124 and 182 ps of skew, against 61 to 72 ps in the
black-box run, and the tiles spread 65 ps among themselves, because the
balancing step delays one side as a whole. Both leave work for the hold
repair below.

Repair
------

=======================  ========  ==========  =========
stage                    WNS (ps)  TNS (ps)    hold (ps)
=======================  ========  ==========  =========
placement, ideal clocks  -619      --          --
after the tree           -672      -475,443    -128
setup and hold repair    -64       -4,879      -3.6
shift-mode hold          --        --          +0.1
=======================  ========  ==========  =========

Setup repair resized 723 cells and added 146 buffers. Hold repair added
2,985 buffers in functional mode, most of them on the top's registers that
drive tile inputs (the last one repaired was ``g_shard[6].u_shard/ins_entry[4]``),
and 128 on the chains in shift mode. Setup repair ended with 280 failing
endpoints, the worst being the ``time_tick`` input into the time base
(-64 ps) and the steering path (-56 ps). The hold misses left (-3.6 ps) are on SRAM read
registers into tile 2. Shift mode shows -131 ps of setup after its hold
repair, which was not looked into.

Every session with both corners prints 28 ``STA-1111`` warnings: the platform's FF view of the RVT simple cells (library
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``) has no combinational arc group
that matches the SS view for the XOR, XNOR and half-adder cells.

Global routing
--------------

The first global route, with the scan pins on the top and bottom die edges
beside each tile and the AHB pins under the middle of the die, added one
extra iteration a minute. A three-iteration probe gave 66,768 overflow,
nearly all of it on the scan and AHB nets in cells over the tiles that the
router gave no capacity::

    M3     859238   266541   31.02%   0 /  4 / 20424
    M5     784585   266423   33.96%   0 /  5 / 33443
    M7     737765   242295   32.84%   0 /  5 /  4541
    Total 4526834  1343178   29.67%  16 / 14 / 66768

The tile's LEF obstructs M1 to M6 only, and the database holds nothing on M7
over a tile but the power straps, so the router's zero capacity on M7 there
is not understood. The pins then moved to the two ends of the spine, so that
no net crosses a tile. The overflow fell to 8,966 at the stock adjustments
(0.30 on M2 and M3, 0.20 above) and to 2,242 at 0.05. What remains is nearly
all on the notch buses of the lower row: the write-data pins on the tile's
horizontal notch edge fall in the cell on the tile's side of a boundary, and
that cell has no capacity (``capacity:0 usage:4``). ``-grid_origin`` moved
no cell boundary, and the CUGR router left 1,894 overflow.

The last run routed with an adjustment of 0.10 on M2 to M7 and stopped the
router after three extra iterations, since each took one to four minutes
and the overflow on the notch pins did not fall::

    M3     1097201   271626   24.76%   0 /  6 / 2149
    M5      876887   224669   25.62%   0 /  5 / 1969
    M7      842078   260018   30.88%   0 /  4 /  518
    Total  5323234  1376915   25.87%   8 / 15 / 5159
    top: routed globally, worst slack -96.3 ps, hold -37.8 ps

Repair on the global routes then inserted 746 buffers in 417 nets, and the
incremental route after it had not ended after ten minutes, so the run was
stopped there. No ``8_groute.odb`` was written.

Open work
---------

- Give the lower row's notch pins capacity in the global router, or move
  them, before any further routing run. The overflow on the tiles' M7 needs
  the same explanation, although no pin stands over a tile now.
- Register the steering's checked entry before it fans out to the queues,
  or place the steering in the middle of the spine.
- Balance the tiles both ways (delay the early tiles after the core muxes),
  and bring the skew of groups 1 and 3 back near 70 ps, which should also
  cut the 2,985 hold buffers.
- Run detailed routing, fill, the final database, the GDS merge, the chain
  file and the early IR on ``8_groute`` once global routing is clean.
