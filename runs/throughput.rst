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
inserts are lost (30,000 cycles, seed 1, per shard and 1,000 cycles):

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
merged). ``R[high - 16]`` is the resident that stays after the next spill, so
an entry merged ahead of it is not spilled again. The 16 free cells of a
whole refill then made refills wait for a spill-first, and a partial refill
that stops at the room needs only one. With no free slot a refill is whole,
because a partial stop could leave the sorter above the 16 cells that the
next refill needs, and the model deadlocks without that rule
(``--fault whole_when_full``).

Holding the refill latency to the limit took two more rules. A release could
delay the first entry while earlier heads left (12 cycles at high 46 and
low 30), so the first entry now goes ahead of a release. Inserts during the
reads can fill the sorter, so the first entry can find no room. Three ways to
handle that were measured at spreads of 1,024 and 4,096 ticks (seed 1):
reserving one cell from the pick (988.5 and 924.5), picking only with five
free cells (997.6 and 990.5, seeds 2 to 5 down to 983.6 at 4,096), and
withdrawing the refill, which then merges nothing (992.9 and 994.9, seeds 2
to 5 at least 992.5 and 995.5). Withdrawal lets the inserts take the cells,
and the spill that is due at that fill makes room for the next pick, so it is
the rule in the specification. A copy cycle holds a stop, because the copy
and the stop write the slot table through one port.

With the final rules (``python3 model/tq_model.py --workload peak --cycles
30000 --window W``, seed 1, depth 48, high 32, low 8; per shard and 1,000
cycles):

=================================  ======  ======  ======  ======  ======
spread (ticks)                     1,024   2,048   4,096   6,144   8,192
=================================  ======  ======  ======  ======  ======
inserts per 1,000 cycles           992.9   996.9   994.9   811.2   701.8
release 1.0 rules                  991.7   940.2   623.9   575.3   529.9
refill picks                       8.6     21.9    38.1    33.2    28.9
withdrawn                          0.4     1.9     3.1     4.1     4.7
whole refills                      0.0     0.0     0.1     6.3     9.1
refills per 16 releases            1.1     2.8     4.9     5.2     5.2
entries merged per pick            9.2     5.2     3.5     5.0     6.0
spills                             4.9     7.1     8.4     10.2    10.8
slots in use (mean of 32)          2.7     9.8     26.2    30.7    31.2
entries held (mean)                63      128     257     313     360
longest refill latency (cycles)    7       7       7       7       6
=================================  ======  ======  ======  ======  ======

The order and conservation checks ran in every cycle of every row and passed.
Over seeds 1 to 5 the figure is 992.5 to 998.5 at 1,024 ticks and 994.9 to
997.9 at 4,096 ticks, and an 80,000-cycle run at 4,096 ticks gives 997.3 with
26.0 slots in use, so the slot use does not creep up. The longest latency of
seven cycles is the first entry that meets a copy at the room.

At 6,144 ticks, the case of review row S1, a shard holds about 310 entries in
31 of its 32 slots, because a partial block keeps its slot with fewer
entries. Whole refills return once the slots run out, and the figure falls to
811, which is still 236 above the release 1.0 rules. Meeting it there would
take more slots or a deeper sorter, and the tile's outline is fixed.

Other settings at the final rules (30,000 cycles, seed 1):

================================  ======  ======
options                           1,024   4,096
================================  ======  ======
``--high 17 --low 1``             1000.0  1000.0
``--high 46 --low 30``            987.4   937.2
``--depth 64 --high 48 --low 8``  997.9   976.8
``--depth 32 --high 17 --low 1``  1000.0  1000.0
================================  ======  ======

A high mark of 46 leaves two cells above the mark, so the sorter fills while
a spill waits for a clear tail zone, and a partial refill's merges add to
that (987.4 against 994.6 with whole refills at 1,024 ticks). The target
is stated at the reset marks.
