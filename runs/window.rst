Deadline window
===============

Release 1.1's insert steering checked each insert once against the time
base and clamped it to a lead of at most 2^18 - 1 and a lateness of at most
2^18. Those limits took the whole 2^19 - 1 span that the wrapping compare
orders, and an entry goes on aging after its check while it waits in the
steering, its shard's queue, the tile's insert buffer and the sorter. Two
entries of one shard checked at different times could meet 2^19 or more
apart, and the compare then put the later one first.

Two cases showed it, each with every release port ready:

- An idle shard, ``time_tick`` high in every cycle: an insert 2^18 ticks
  late, then one cycle later an insert with a lead of 2^18 - 1. The two lay
  2^19 apart, the second became the head, and the first, due on arrival,
  left 786,432 cycles later with ``late`` clear, after a late event.
- A shard filled with time stopped and one more insert for it at the head
  of the steering, then an insert for another shard 2^18 - 100 late, which
  waited behind it, and after 300 ticks an insert for that shard with a
  lead over 2^18. The late insert reached its shard more than 2^18 late and
  sorted behind the later one.

Fix
---

``eco/window.patch`` narrows the window to a lead of at most 2^17 - 1 and a
lateness of at most 2^16 at the check (specification, section Entries and
the deadline window). An entry that holds an insert back on its way to the
sorter was checked before it and is due within 2^17 - 1 ticks of the
insert's check, so with ports ready an insert's lateness stays at most
196,607 ticks plus the drain time of the entries ahead of it, and two
entries that meet lie at most 327,678 ticks plus that drain apart. The
drain must stay under 65,535 cycles for the first bound (the late event at
2^18 - 2) and under 196,610 for the second. The tile is not changed.

Drain of a full shard
---------------------

``make -C model drain`` (model/drain.py, at c362fa4) fills shard 0 of the
reference model with time stopped until the insert port has stalled for 400
cycles (546 entries in the shard, 8 in its queue, one in the steering, one
held at the port), then runs the time base in every cycle with every port
ready until every entry has left. Deadlines are drawn 1,000 ticks ahead
plus 0 (``equal``), 0 to 63 (``narrow``), 0 to 15 (``narrow16``) or 0 to
3,000 (``random``), seeds 1 to 3, at the default marks and at high 17, low
1. The drain is counted from the cycle in which the tile's time base reaches
the last deadline::

    equal    seed 1 marks 32/8: 556 taken, 546 in shard 0, last leaves 1157 cycles after every deadline, largest lateness 1158 ticks
    narrow   seed 1 marks 32/8: 556 taken, 546 in shard 0, last leaves 2432 cycles after every deadline, largest lateness 2433 ticks
    narrow   seed 1 marks 17/1: 556 taken, 546 in shard 0, last leaves 2533 cycles after every deadline, largest lateness 2534 ticks
    random   seed 1 marks 17/1: 556 taken, 546 in shard 0, last leaves 2 cycles after every deadline, largest lateness 210 ticks
    FIGURE drain_cycles 2533

=========================  ==========  ==========
deadlines                  marks 32/8  marks 17/1
=========================  ==========  ==========
equal                      1,157       1,194
within 64 ticks            2,308 to    2,314 to
                           2,432       2,533
within 16 ticks            2,068 to    2,079 to
                           2,232       2,240
within 3,001 ticks         2           2
=========================  ==========  ==========

Entries with deadlines close together drain slowest, because every stored
entry then needs its own merge cycle and release cycle and the refills come
one after another. The worst, 2,533 cycles, is about a twenty-fifth of the
65,535 that the late event allows. The model is not the RTL: the bench's
margin test measures the same kind of wait on the design.

Bench
-----

The top testbench (``eco/tb.patch``) models the new window with its own
limits and checks each edge on its own (lead 2^17 - 1 stored, 2^17 and
2^19 - 1 clamped, lateness 2^16 - 1 and 2^16 stored, 2^16 + 1, 2^18 - 2 and
2^19 clamped) with ``WINDOW_COUNT`` and ``ERROR[8]``. Since no insert can
now arrive near the late event, the tests that need it hold entries 2^16
late behind stalled ports and wait 196,606 ticks. The margin test, in the
run ``+test=late,margin``, works the cases above with every port ready, and
a third: a shard filled to capacity at the largest lead with an entry 2^16
late last in its queue, until the residents fall due. The run list stays at
twelve runs.

Run on release 1.2's sources and on a copy without ``eco/window.patch``
(Verilator, the bench's own build):

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2
     - without the window patch
   * - pairs 2^18 late and 2^18 + 10 ahead (shards 0 and 1; 2^18 and
       2^18 - 1 at the check, shard 3)
     - late insert offered 8 cycles after its insert, far insert 4 cycles
       after its deadline
     - late insert not offered in 400 cycles; LATE_COUNT 1, ERROR reads 10f
   * - 2^18 - 100 late behind a full shard
     - offered 7 cycles after the stream moved
     - not offered in 400 cycles; LATE_COUNT[2] reads 1, ERROR 104
   * - 2^16 late behind a shard full at the largest lead (shard 6 at the
       edges, shard 7 beyond them)
     - offered 4 and 18 cycles after it reached its shard, 196,823 ticks
       late, no late event
     - shard 6 passes; shard 7 never takes it in 4,000 cycles
   * - updated window test
     - passes
     - fails on every clamped edge

Shard 6's case passes without the patch too, because its values are inside
both windows and lie under 2^19 apart. In that case the late entry leaves
after 120 of the residents: the shard pauses inserts while it refills, and
an insert still in the queue or insert buffer is not yet in the sorter
(interface guide, section Release streams).

``eco/assert.patch`` adds an assertion bound into every tile by
``make assert-sim``: each sorter cell's resident and travelling entry, and
every entry against the head, must lie under 2^19 ticks apart along the
tile's time base. Without the window patch it fires in the margin test
(``cell 0 compares deadlines c061f and 4061f, 524288 ticks apart``).

``signoff run signoff/elbaite_tq.toml --only lock,design,bench,coverage,mutants``
on the merged sources (at 21475ed): bench 16 of 16, coverage 563 of 563
lines and 291 of 291 branches, mutants 30 of 30 and 20 of 20. The lock
check did not apply in that checkout.

Left as they are: the three cases share one timeline on separate shards;
the far inserts of shards 6 and 7 are cleared by a core reset, not released;
the due-but-not-offered check is off for the shards whose late entries wait
outside their sorter; the runs together take 51 s, over the 40 s that the
bench's design file gives each.
