Insert throughput in the peak workload
======================================

The requirement is at least 990 inserts per 1,000 cycles in the peak
workload. Three versions of the shard's rules were measured with the
reference model (``model/tq_model.py``), and the last one on the RTL with the
testbench's ``test=workload`` run.

First rules
-----------

The first specification paused inserts while a refill's entries entered the
sorter, paused them again after a spill had waited eight cycles for a clear
tail zone, and took the peak workload's deadlines from a spread of 4,096
ticks. The model found two faults. The capacity rule let inserts take the
cells that a picked refill needed, so the sorter overflowed within a few
thousand cycles::

  ERROR shard 1 cycle 1642: sorter holds 49

With the refill's unmerged entries counted in the capacity rule, the figure
was 757. A spill was due in half of all cycles, because every refill puts the
sorter above the high mark and the 16 refilled entries keep the tail zone
busy while they travel, and each shard was closed to inserts 55 to 75% of the
time.

Fix
---

Three changes went into the specification, the model and the RTL:

- the capacity rule counts a picked refill's unmerged entries,
- inserts pause only while a refill's entries enter and while a spill-first
  waits,
- a spill-first moves the tail zone's travelling entries 16 cells back in
  the copy cycle instead of waiting for the zone to drain.

Moving the entries for every spill, not only for a spill-first, gave 998.7
in the model, but on the RTL it made a shard that drained 400 entries of
interleaved blocks spill again after every refill (75 refills where 52 were
enough), and the bench's drain timed out. The move was therefore kept for the
spill-first alone. The peak workload takes its deadlines from a spread of
1,024 ticks.

Results
-------

Model, 30,000 cycles, depth 48, high 32, low 8 unless stated::

  python3 model/tq_model.py --workload peak --cycles 30000 [options]

==================================  ========================
options                             inserts per 1,000 cycles
==================================  ========================
(defaults, spread 1,024)            995.4
``--seed 2``                        997.5
``--seed 3``                        994.4
``--high 17 --low 1``               990.0
``--high 46 --low 30``              993.1
``--depth 64 --high 48 --low 8``    998.6
``--depth 32 --high 17 --low 1``    539.4
``--window 1280``                   989.5
``--window 1536``                   982.0
``--window 2048``                   945.1
``--window 4096``                   616.3
``--fault relocation``              981.9
==================================  ========================

The testbench's peak workload on the RTL at commit edb044e printed::

  FIGURE inserts_per_kcycle 991

with every shard spilling and refilling in the measured window. The margin
is small, and the figure falls below the target once the spread passes about
1,250 ticks. Depth 32, which would bring the tile nearest its planned 24,000
cells, gives 539, so the design stays at depth 48.

Partial refills
---------------

The release 1.0 rules meet the target only up to a spread of about 1,250
ticks. At 2,048 and 4,096 ticks the reference model's counters show where the
inserts are lost (30,000 cycles, seed 1, per shard and 1,000 cycles, with the
model of release 1.0):

==================================  =========  =========
counter                             2,048      4,096
==================================  =========  =========
inserts per 1,000 cycles (block)    940.2      623.9
refills                             12.3       15.4
refills per 16 releases             1.67       3.11
entries merged per refill           16.0       16.0
spills                              12.3       15.4
cycles with the head blocked        141        404
cycles closed to inserts            353        400
cycles paused for a spill-first     113        207
slots in use (mean)                 5.5        12.4
==================================  =========  =========

A spill copies the last 16 residents, and at a wide spread most of them are
recent inserts whose deadlines lie anywhere in the window. A whole refill of
such a block puts most of its entries straight back into the tail, the next
spill writes them out again, and a shard refills and spills three times for
every 16 releases. Every refill closes the shard for 16 cycles and usually
needs a spill-first, so the shard is closed for 40% of all cycles and its
8-entry queue overflows.

Merge rule
~~~~~~~~~~

Three rules for a partial refill were tried in the model, each leaving the
unmerged entries in their slot with an advanced rotation, a smaller size and
a new first deadline (figures at 30,000 cycles, seed 1):

=========================================================  ======  ======  ======
merge the next entry while                                 1,024   4,096   6,144
=========================================================  ======  ======  ======
``S`` is below the high mark or the entry is earlier than   993.8   659.0   668.5
the last resident, with 16 free cells at the pick
the entry is earlier than ``R[high - 16]``, with 16 free    998.6   815.4   685.4
cells at the pick
the entry is earlier than ``R[high - 16]`` and ``S`` is     995.8   996.0   815.5
below ``D`` (one free cell at the pick)
=========================================================  ======  ======  ======

The last resident is no use as a line, because the tail holds recent inserts
from far in the window, so nearly every entry is earlier than it (13 of 16
merged). ``R[high - 16]`` is about the resident that stays after the next
spill, so an entry merged ahead of it is seldom spilled again. The 16 free
cells of a whole refill then made refills wait for a spill-first, and a
partial refill that stops at the room needs only one. With no free slot a
refill is whole, because a partial stop could leave the sorter above the 16
cells that the next refill needs (``--fault whole_when_full``).

Refill latency
~~~~~~~~~~~~~~

A release could delay the first entry while earlier heads left (12 cycles at
high 46 and low 30), so the first entry now goes ahead of a release. Inserts
during the reads can also fill the sorter, so that the first entry finds no
room. Three ways to handle that were measured at 1,024 and 4,096 ticks
(seed 1): reserving one cell from the pick (988.5 and 924.5), withdrawing the
refill so that it merges nothing (992.9 and 994.9), and picking a partial
refill only with five free cells, since a pick blocks the insert in its own
cycle and at most four inserts enter before the first entry (997.6 and
990.5). The design review showed that withdrawal breaks the limit of eight
cycles from the pick (its finding P1), so the specification takes the pick
gap, and every refill's first entry enters six cycles after its pick. A copy
cycle holds a stop, because the copy and the stop write the slot table
through one port.

Review findings
~~~~~~~~~~~~~~~

The review's finding P3 showed that partial blocks can pin the slots: with
one insert in 20 leading by nearly 2^18 ticks, each block keeps one far entry
and its slot is not picked again for up to 2^18 cycles. The compaction
refills the lowest block of at most eight entries whole once at most one slot
is free and nothing is due. In the model, with 5% of the inserts at the
largest lead (``--far-share 0.05``, 40,000 cycles):

================================  ======  ======
rules                             1,024   4,096
================================  ======  ======
final rules                       995.2   834.1
without the compaction            482.2   553.1
================================  ======  ======

Without it the shard fills at 128 entries on average at 1,024 ticks. At
4,096 ticks with far leads the shard holds about 350 entries, near its
capacity, which no rule changes.

These far leads were nearly 2^18 ticks. With release 1.2's window they are
nearly 2^17 ticks; the same four runs of the model at 8f508dd with that
window gave the same figures, because no far entry falls due within 40,000
cycles either way.

Finding P2 showed that ``R[high - 16]`` is not always kept by a spill,
because ``S`` counts travelling entries. The keep line is therefore the first
resident that the next copy would take, ``R[n - 16]``, which is also the
spill's own first deadline in the tile, so the 30-way mux of the line goes.
At 4,096 ticks the figure rose from 994.8 to 999.5 (seed 1).

Final rules
~~~~~~~~~~~

With the final rules (``python3 model/tq_model.py --workload peak --cycles
30000 --window W``, seed 1, depth 48, high 32, low 8; per shard and 1,000
cycles; the release 1.0 row from that release's model):

=================================  ======  ======  ======  ======  ======
spread (ticks)                     1,024   2,048   4,096   6,144   8,192
=================================  ======  ======  ======  ======  ======
inserts per 1,000 cycles           994.2   998.4   999.5   896.7   801.4
release 1.0 rules                  991.7   940.2   623.9   575.3   529.9
refill picks                       14.2    28.7    45.3    43.8    39.3
partial stops                      9.9     22.6    38.1    33.5    27.3
whole refills                      0.0     0.0     0.0     5.0     8.5
compactions                        0.0     0.0     0.0     3.2     4.3
refills per 16 releases            1.8     3.7     5.8     6.2     6.2
entries merged per pick            4.8     3.4     2.5     3.8     5.0
spills                             4.3     6.1     7.2     10.2    12.1
slots in use (mean of 32)          3.1     9.8     24.9    30.4    30.8
entries held (mean)                64      129     258     347     415
longest refill latency (cycles)    6       6       6       6       6
=================================  ======  ======  ======  ======  ======

The order and conservation checks ran in every cycle of every row and
passed. Over seeds 1 to 5 the figure is 994.2 to 999.9 at 1,024 ticks and
999.5 to 1,000.0 at 4,096 ticks, and an 80,000-cycle run at 4,096 ticks
gives 999.7 with 24.8 slots in use, so the slot use does not creep up.

At 6,144 ticks, the case of review row S1, a shard holds about 350 entries in
30 of its 32 slots, because partial blocks keep their slots with fewer
entries. Whole refills and compactions return once the slots run short, and
the figure falls to 897, which is still 321 above the release 1.0 rules.
Meeting it there would take more slots or a deeper sorter, and the tile's
outline is fixed.

Other settings at the final rules (30,000 cycles, seed 1):

================================  ======  ======
options                           1,024   4,096
================================  ======  ======
``--high 17 --low 1``             996.5   999.2
``--high 46 --low 30``            991.7   998.8
``--depth 64 --high 48 --low 8``  998.9   995.0
``--depth 32 --high 17 --low 1``  988.3   587.1
================================  ======  ======

Depth 32 holds too few cells for the partial merges at a wide spread, which
is one more reason to keep depth 48.

Without the move of a spill-first's travelling entries (``--fault
relocation``) the figure is 992.6 to 994.6 at 1,024 ticks but 967.8 to 976.5
at 4,096 ticks, so the move stays.

Wide spreads
------------

The figure at 6,144 ticks stood in the documents without its measure, and
the specification gave about 830 where the others gave 896.7. The 896.7 is
the model's seed 1 over a 30,000-cycle run, counted after a warm-up of a
quarter of the run (7,500 cycles), while a shard at that spread still fills
its slots. These runs measure the model and the RTL at 6,144 and 8,192 ticks
over seeds 1 to 8, by two measures:

- from reset, the model's default: 30,000 cycles, the first 7,500 left out,
- steady state: 250,000 cycles, the first 50,000 left out.

The testbench takes no spread as an option, so the harness
``sim/throughput/throughput_tb.sv`` drives the top in Verilator with the
peak workload. An insert is offered in every cycle to a random shard, with a
deadline drawn uniformly from ``time_now`` to ``time_now + spread - 1`` and
held until it is taken, every port is ready and ``time_tick`` is high. The
count starts at the first cycle in which ``insert_ready`` is high. The
harness also checks that every released entry was inserted and is due. The
RTL is release 1.2's (``rtl/`` with the patches of ``eco/``, at 5b20fae),
whose shards are those of release 1.1, and no lead at these spreads reaches
the window clamp. The model and the harness draw their random numbers
differently, so one seed gives two different workloads.

::

  make throughput-spread THROUGHPUT_JOBS=4

The target builds the harness and runs the 64 runs four at a time, one
thread each, in 6 min 23 s (1 min 49 s of it the build). The end of its
output::

  source  spread  measure   lowest  highest     mean   wait  per seed
  model     6144  reset      892.2    923.4    912.0      -  896.7 923.4 921.1 916.3 903.1 892.2 921.2 921.8
  model     6144  steady     909.5    916.5    912.8      -  916.5 913.5 912.2 912.5 909.5 913.2 914.3 910.7
  rtl       6144  steady     901.7    914.0    910.8   1364  912.3 909.7 912.2 914.0 912.1 901.7 911.1 913.0
  rtl       8192  steady     770.7    798.7    789.4   2117  770.7 782.7 796.2 795.1 794.8 783.5 798.7 793.3
  throughput: 274 s, 0 failed

Inserts per 1,000 cycles, lowest to highest over the eight seeds, with the
mean:

==========  ======  ==========================  ==========================
measure     spread  model                       RTL
==========  ======  ==========================  ==========================
from reset  6,144   892.2 to 923.4 (912.0)      891.6 to 923.2 (911.6)
steady      6,144   909.5 to 916.5 (912.8)      901.7 to 914.0 (910.8)
from reset  8,192   775.2 to 801.4 (790.2)      732.8 to 797.4 (778.9)
steady      8,192   789.1 to 799.5 (793.1)      770.7 to 798.7 (789.4)
==========  ======  ==========================  ==========================

The RTL follows the model within the scatter of the seeds. The from-reset
measure scatters most, because its window still holds part of the filling,
and seed 1 of the model lies near the low end at 6,144 ticks. The steady
rate at 6,144 ticks is about 910 in both. At 8,192 ticks it is about 790,
below the 801.4 of the model's seed 1. In the RTL's steady run of seed 1
at 6,144 ticks the rate per 10,000 cycles went 952, 919, 864 and 876, and
then stayed between 889 and 933 to cycle 250,000, which is why the first
50,000 cycles are left out. At 8,192 ticks a 500,000-cycle trial of the
harness at seeds 1 and 2 gave 50,000-cycle blocks from 729 to 805 after the
first, so the rate there still swings by several percent from block to
block.

The harness found no release that was not inserted or not due. Entries wait
long at these spreads. Over the steady runs, the longest wait from a
deadline to the transfer at the port was 563 to 1,364 ticks at 6,144 and
1,174 to 2,117 at 8,192, and 59% of seed 1's releases at 6,144 ticks left
late.

The testbench's own workload (``+test=workload``) was also run for seeds 1
to 8, from the patched bench built with Verilator at -O0 as the assertion
runs build it, without the bound assertions. Each passed (``BENCH PASS``).
Its figures count 16,000 cycles after a warm-up of 6,000, first at a spread
of 1,024 ticks and then at 4,096, and its longest wait after the deadline
counts one cycle less for each entry released ahead:

====  ==============  ==============  ==================  ==================
seed  1,024 ticks     4,096 ticks     wait at 1,024       wait at 4,096
====  ==============  ==============  ==================  ==================
1     998             999             41                  102
2     996             999             43                  94
3     997             999             49                  105
4     1,000           999             47                  101
5     999             999             41                  90
6     995             1,000           47                  76
7     997             1,000           49                  86
8     997             999             44                  90
====  ==============  ==============  ==================  ==================

The bench's ``full`` test (seed 2) printed, for a refill that starts once
the last early entry has left the sorter at low mark 1::

  first block entry after the last early entry: 9 9 9 9 cycles (whole), 9 9 9 9 cycles (partial)

The documents now give these figures with their measures:

==================================  ==========================  ==========================================
document                            before                      after
==================================  ==========================  ==========================================
specification, Throughput           about 830 at 6,144          model 910 to 917, RTL 902 to 914, steady
integration notes, Known limits     model 896.7 and 801.4       RTL and model, steady, both spreads
README and ``throughput_spread``    model 896.7                 RTL and model, steady, with the measures
==================================  ==========================  ==========================================

Not measured: the netlists at these spreads, the testbench's own measure at
6,144 and 8,192 ticks, other spreads, water marks other than the reset
values, and runs past 250,000 cycles (the time base wraps at 2^20). The
steady figure at 8,192 ticks rests on 200,000 cycles a seed, over which the
rate still swings as noted above.
