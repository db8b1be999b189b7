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
