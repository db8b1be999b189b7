Design review
=============

The plan was reviewed before the RTL was written, by reading the
requirements and the plan and working concrete cases through them. The
table keeps each fault that was shown with a failing case, its severity, the
fix or the reason for none, and the test or run that covers it. The
specification already carries every fix below.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A release shifted residents past travelling entries without a
       compare. With residents 10, 30, 40 and 20 travelling at cell 1,
       releasing 10 made 30 the head while 20 sat behind it. A head of 50
       also left in the cycle that 40 entered cell 0.
     - high
     - Compare, then shift: on a release cell ``i`` takes the earlier of
       cell ``i+1``'s resident and travelling entries. The head leaves only
       if it is not later than ``T[0]``.
     - Murphi pipeline model; bench run ``test=review`` (releases while
       entries travel)
   * - R2
     - The pipelined minimum tree still showed a refilled slot as stored,
       so a low-water refill picked it again and its 16 entries left twice.
     - high
     - Slot states free, stored and refilling. A pick needs the live state
       to be stored.
     - Murphi pipeline model; bench run ``test=review`` (back-to-back
       refills); no-duplicate check on every release
   * - R3
     - A spill cleared the tail while a travelling entry (257) was inside
       it. A later insert (258) settled ahead of it and left first.
     - high
     - Copy the tail only with no travelling entry inside it, and pause
       inserts if the wait runs long.
     - Murphi pipeline model; bench run ``test=review`` (spills with
       entries travelling in the tail)
   * - R4
     - At high 46 with depth 48 a block earlier than the head needed a
       refill, only 2 cells were free and no spill was due, so the shard
       stopped releasing.
     - high
     - Spill the tail first when a refill is due and fewer than 16 cells
       are free. A free slot always exists then.
     - bench run ``test=marks`` (highest mark, head blocked by a block)
   * - R5
     - At high 16 and low 0 a spill left one entry, the tree had not yet
       shown the new block, and a later head (1030) left before the block
       (1002). With low 0 an empty sorter never refilled.
     - high
     - The release compares the head with the new block's first entry until
       the tree shows it. An empty sorter refills. Low is at least 1.
     - bench run ``test=marks`` (lowest marks); model at depths 32 and 64
   * - R6
     - The time base runs on while a release port stalls. At 2^19 ticks
       late a waiting head looks early again and a new insert sorts ahead.
     - high
     - A lateness limit of 2^18 for a stalled port, with a lead of at most
       2^17 - 1 at the window check (see S4 and W1). The late condition sets
       a sticky error bit and a counter.
     - bench run ``test=window`` (stall to and past the lateness limit)
   * - R7
     - A core reset alone cleared a time base that the enqueue pipeline
       could not see, so later inserts read as half a wrap late.
     - medium
     - The block drives ``time_now``, which shows the restart.
     - bench run ``test=core_reset``
   * - R8
     - One 256-bit refill register could not take two words read back to
       back.
     - high
     - A two-word (512-bit) refill buffer.
     - every refill in the bench runs, checked against the reference queue
   * - R9
     - The IR split left the top too little, and ``macro_mw`` counted the
       SRAM's clock power twice.
     - medium
     - Tile 0.5% and top 2.5% at 1.25 times (0.4% and 2.0% at 1.0 times).
       Bumps as feed points under their pads. ``macro_mw`` is 3 mW less the
       Liberty figure.
     - early top IR run with estimated loads; signoff ir at both levels
   * - R10
     - The 6.75 um strip beside the SRAM's pin edge would hold 520 flops and
       about 260 hold buffers at 90% before halo and pin escapes.
     - medium
     - Read and address registers in the strip, write registers and hold
       buffers in the band along the tile's horizontal inner edge.
     - top floorplan and placement run with the notch's utilization
   * - R11
     - The plan banned the lockup step from phase 3 to phase 0 for the wrong
       reason.
     - low
     - Steps only between neighbouring phases, never 3 and 0.
     - shift simulation on the final netlist

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With random deadlines each stored block's entries spread over the
       whole range, so the next 16 entries due come from many blocks and a
       shard refills far more often than once per 16 releases. With the
       first plan's rules the reference model gave 757 inserts per 1,000
       cycles at a spread of 4,096 ticks.
     - high
     - Partly fixed. Inserts pause only while a refill's 16 entries enter
       and while a spill-first waits, never during the read or a plain
       spill wait. The peak workload's spread is 1,024 ticks, where the
       model gives 995 and the bench 991. The figure falls below 990 past
       about 1,250 ticks (945 at 2,048). Partial refills (third round) then
       lifted the model's figure to 999.5 at 4,096 ticks and 896.7 at 6,144
       ticks, where the partial blocks fill the 32 slots.
     - model throughput table; bench run ``test=workload``
       (``inserts_per_kcycle`` and ``inserts_per_kcycle_spread4096``)
   * - S2
     - Under steady inserts the tail zone is seldom clear, and with inserts
       paused the last travelling entry needs up to about 40 cycles to leave
       it, while the head waits for a spill-first. The refill limit itself
       holds, because the eight cycles count from the pick, which follows
       the spill.
     - medium
     - A spill-first moves the travelling entries of the tail zone 16 cells
       back in the copy cycle. A plain spill still waits for a clear zone,
       because spilling at once made every refill thrash while a shard
       drained its store.
     - Murphi pipeline model (``RELOCATE_COLLIDE`` fails); model with
       ``--fault relocation`` (982); bench runs ``test=workload`` and
       ``test=review``
   * - S3
     - The clear-tail rule missed the travelling entry that enters the first
       empty cell in the copy cycle. It settled behind 16 empty cells, and a
       later entry settled ahead of it.
     - high
     - The tail zone includes ``T[n]``.
     - Murphi pipeline model (fails with ``T[n]`` left out); bench run
       ``test=review``
   * - S4
     - A lead of 2^18 with a lateness of 2^18 spans 2^19, one tick beyond the
       wrapping compare, so a new insert sorted ahead of a head at the
       lateness limit.
     - high
     - The lead is at most 2^17 - 1 and the lateness at most 2^16 at the
       check (W1). The reference model orders on
       unwrapped time and checks that every live deadline lies within the
       window. The testbench orders with the wrapping rule, so at the window's
       edge it relies on the model's check.
     - bench run ``test=window`` (insert at the largest lead against a head
       at the lateness limit)

Third round: partial refills
----------------------------

Partial refills, the compaction and the fixed refill latency change the
shard's spill and refill rules, so the changed sections of the
specification (Shard tile and Budgets) were reviewed again in the same way,
against the requirements alone. The reviewer worked the cases of a partial
block beside a newly spilled one, every slot in use and none free, a release,
a copy and a stop in one cycle and in consecutive cycles, the window's edges
with the wrapping compare, the capacity claims, and the refill latency.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A partial refill reserved no cells. With ``S`` = 47 and a travelling
       entry holding the copy back, an insert in the pick cycle filled the
       sorter, the first entry found no room in cycle 5, and the refill
       stopped with nothing merged. The block's first entry reached ``T[0]``
       15 to 16 cycles after the first pick, over the limit of 8.
     - medium
     - A partial refill is picked only with ``S`` at most ``D - 5``, and a
       pick blocks the insert in its own cycle, so at most four inserts
       enter before the first entry. Reserving one cell from the pick, as
       the reviewer proposed, was measured too and cost 70 inserts per
       1,000 cycles at 4,096 ticks (runs/throughput.rst).
     - assertion run (first entry in cycle 6 after every pick, never
       stopped before it); the tile's late-event testbench (every refill
       event five cycles after its first read); model self test (a one-cell
       pick gap stops a refill before its first entry)
   * - P2
     - The claim that a spill leaves the cells ahead of the keep line in the
       sorter is false when travelling entries make up part of ``S``: with
       25 residents and 8 travelling entries a copy takes cells 9 to 24.
     - low
     - The keep line is now the first resident that the next copy would
       take (``R[n - 16]``), so the entries merged ahead of it stay in the
       sorter in every case. It also gave the model 999.5 inserts per 1,000
       cycles at 4,096 ticks in place of 994.8, and the tile no longer needs
       a mux for it. Order and conservation do not depend on the line.
     - model throughput table; model order checks
   * - P3
     - Partial refills pin slots. When one insert in 20 leads by nearly
       the largest lead (2^17 ticks), each block keeps one far entry, a
       partial refill merges the rest and stops at it, and the slot is not
       picked again for up to 2^17 cycles. After about 31 rounds a shard holds 79 entries and the
       insert stream stalls.
     - high
     - Compaction: with at most one slot free and nothing due, the lowest
       block of at most eight entries is refilled whole. The capacity floor
       is 320 entries, and the model with 5% far leads gives 995.2 at
       1,024 ticks (482.2 without the compaction).
     - model self test (``compaction`` fault pins the slots); model far-lead
       runs; bench run ``test=full`` (its compaction phase holds at least
       322 entries with far leads)
   * - P4
     - The budget still gave an eight-input AND for the release decision,
       which now has nine terms.
     - low
     - Budget corrected. The new term (the stopped block's held entry) is a
       compare side by side with the others.
     - tile sign-off timing (eighth layout, setup +37.3 ps at SS)

The reviewer also marked four passages as ambiguous rather than wrong, and
each now reads exactly: in a release cycle a refill neither takes an entry
nor stops; the stopped block's entry is held from the stop until the tree
shows the slot, as for a spill; until the words arrive, release condition 6
compares with the slot's first deadline (the tree's minimum for a
compaction); and the claims that a free slot exists whenever ``S > D - 16``
hold outside a whole refill.

Checked and found sound: both orders of a stopped block and a new spill with
both held entries live, progress with every slot in use, a copy after a
stop and a pick after a stop, every compared value near the wrap, the
capacity maximum of 544 with partial blocks and a whole refill of a partial
block, the six-cycle latency for every rotation, and both ends of the mark
range.


Fourth round: the ERROR clear
-----------------------------

Release 1.2 lets software clear ``ERROR`` without a core reset. Before the
RTL patch was written, the changed sections of the interface guide (AHB-Lite
registers, Order where requests meet, Resets) and of this specification
(Counters and status, Top level, Clocks, resets and modes, Crossings, Late
changes) were given with the requirements alone to a reviewer who had no
part in them. The reviewer worked a clear and a set in one cycle, a clear
while the core is in reset and in the first cycle after each reset, a fabric
reset in each phase of the clear's handshake, a clear and a water-mark write
back to back in both orders, a read right behind a clear, and several clears
in flight, cycle by cycle with both clocks.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A read of ``ERROR`` back to back behind a clear has its address phase
       in the write's data phase, before the bits are in the pending mask,
       so its snapshot request rose at once and the snapshot was taken
       before the clear in every phase of the clocks. ``STATUS[2]`` was
       undefined for a read in the same place.
     - high
     - A write to ``ERROR`` counts as in flight from its data phase: a read
       of a core register whose address phase is that data phase holds its
       snapshot request, and ``STATUS[2]`` reads 1 there when any of bits 8
       to 0 is written as 1. The wait of such a read is given.
     - bench run ``test=ahb`` (``clear_read_back``, ``clear_status``)
   * - E2
     - A write to ``ERROR`` during a core reset ended OKAY and was dropped,
       so software had no sign of the lost clear, while the guide answers
       every other access to a core register in reset with ERROR.
     - medium
     - While the fabric sees the core in reset, a write to ``ERROR`` gets
       the two-cycle ERROR response and clears nothing. A clear already in
       flight is dropped, since the reset clears ``ERROR``, and
       ``STATUS[2]`` falls.
     - bench runs ``test=minreset`` (``clear_in_resets``) and
       ``test=resets`` (``clear_after_resets``)
   * - E3
     - A clear in the first cycle after ``hresetn`` rises can meet the
       fabric still in reset, and the documents did not say how its address
       and data phase survive.
     - medium
     - The write's data-phase flag takes no reset, as for ``WATER``, and
       during a fabric reset the pending mask keeps the bits of a write
       whose data phase falls in that cycle.
     - bench run ``test=resets`` (``clear_after_resets``, fabric reset)
   * - E4
     - A late condition sets its bit once, when it starts, so a clear while
       the port is still stalled leaves the bit at 0 although the shard is
       still past the lateness limit.
     - medium
     - No RTL change: a bit that stays set for the whole condition needs a
       new tile output, which an ECO on the released top can't give. The
       guide now states that each late condition sets the bit and counts in
       ``LATE_COUNT`` once.
     - the bench's ``ERROR`` model in every run (a bit reads set only while
       its event count has moved since its last clear)
   * - E5
     - The documents gave no edge for the clear against the events, and the
       guide and this specification disagreed by a cycle, so a correct
       design failed one reading of the same-cycle case.
     - medium
     - The core takes the request at the first edge at which its
       synchronized copy reads 1, registers the mask there and clears at the
       next edge, where an event taken at the same edge wins. The edge that
       sets each bit is given.
     - assertion run (the mask is held for exactly the cycle after the take,
       a clamp or late event at the clear's edge keeps its bit, a bit with
       no event clears); bench run ``test=ahb`` (``clear_against_event``:
       48 offsets for a clamp and for a late event, one change from 0 to 1,
       every event counted)
   * - E6
     - The guide's bound of four ``hclk`` cycles after ``core_rst_n`` rises
       for reads answered ERROR is too short: the core's synchronized reset
       rises up to five ``core_clk`` cycles after the pin, and the fabric's
       synchronizer adds up to three ``hclk`` cycles.
     - low
     - The bound is now seven ``hclk`` cycles, with its derivation, for
       reads and for writes to ``ERROR``.
     - bench run ``test=resets`` (``clear_after_resets``, six phases of the
       rise)
   * - E7
     - The fabric keeps running for two or three edges after ``hresetn``
       falls, so the core can take a clear written before the fall and
       apply it, against the guide's "dropped".
     - low
     - The outcome across a fabric reset is free: the clear is applied or
       dropped, and ``ERROR`` read after the reset shows which.
     - bench run ``test=minreset`` (``clear_reset_sweep``: a fabric reset in
       each ``hclk`` cycle of the handshake, later clears served again)
   * - E8
     - A write whose data phase is the cycle in which the pending bits move
       to the held mask was not covered, and its bits could be read as lost.
     - low
     - Stated: its bits stay pending for the next handshake.
     - bench run ``test=ahb`` (``clear_merge``)
   * - E9
     - The ECO gave no count of new flops and no chain budget. With the
       shortest chain at 291 flops, stitching by placement alone
       could put several of the slave's new flops into one chain past the
       10% balance.
     - low
     - 34 new flops. The top's scan insertion stitches them with every
       other flop, so a chain holds at most 320 flops and no more than the
       shortest chain of both levels over 0.9.
     - own check ``own-chains`` and the shift simulation on release 1.2's
       netlist

Checked and found sound: the event's priority over the clear in the same
cycle, the core reset against the handshake (the fabric lowers its request
about 11.3 ns after the core's reset falls, within the 16.7 ns of the
shortest reset), a clear near a core reset in every phase, a fabric reset
in the acknowledge-rising, request-falling and acknowledge-falling phases, a
clear and a ``WATER`` write back to back in both orders and with either
handshake in flight, several clears in flight, an all-zero write, a read
waiting when a core reset starts, the ``ID`` value, and ``STATUS`` answering
with no wait state.

Fifth round: the deadline window
--------------------------------

Release 1.2 narrows the insert window so that an entry that waits after its
check still meets every other entry of its shard within the compare's span.
The changed section of this specification (Entries and the deadline window)
and the interface guide's Insert stream, with the RTL of the steering and of
an entry's path to the sorter, were given with the requirements alone to a
reviewer who had no part in them. The reviewer worked the window's edges
across the time base's wrap, every entry that can hold an insert back on its
way to the sorter, the drain of a full shard with every port ready, a port
stalled within and past the lateness limit, and the two cases that showed
the fault (W1).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The window took the whole 2^19 - 1 span (lead up to 2^18 - 1,
       lateness up to 2^18) with one check, and entries age after it. An
       insert 2^18 late on an idle shard, followed one tick later by one
       with a lead of 2^18 - 1, lay 2^19 apart, sorted behind it and left
       786,432 cycles later with its port ready. An insert 2^18 - 100 late
       that waited in the steering behind a full shard met a later one more
       than 2^19 apart in the same way.
     - high
     - Lead at most 2^17 - 1 and lateness at most 2^16 at the check. Every
       entry that holds an insert back was checked before it and is due
       within 2^17 - 1 ticks, so with ports ready two entries that meet lie
       at most 327,678 ticks plus a drain time apart, and no late event is
       raised.
     - bench run ``test=late,margin`` (both cases and a wait behind a shard
       full at the largest lead); ``make -C model drain``
   * - W2
     - The testbench still modelled the old window, so its window test
       expected 4 clamps where the steering gave 8 and an entry at the old
       largest lead stored as given.
     - high
     - The testbench's window model and edge cases follow the new window.
     - bench run ``test=window``
   * - W3
     - With one port stalled long enough to fill its shard, an insert for
       another shard, stored 2^16 late, waited in the steering for the whole
       stall. It reached its own shard past 2^18 ticks late, raised the
       late event there although that port was ready, and with a longer
       stall met a new insert 2^19 apart. The stall rule named only the
       stalled shard's entries.
     - medium
     - The lateness limit covers every entry taken at the insert port,
       wherever it waits. A stall that fills its shard must end within
       196,608 ticks, and the late event can show on another shard. Both
       documents say so.
     - reference-model case of the review; stated as an integration rule
   * - W4
     - The interface guide promised deadline order "however long an insert
       waits". An insert for a shard that was neither full nor refilling
       waited 131,045 ticks behind an insert for a full shard, while a later
       entry of its own shard left.
     - medium
     - The promise is the release stream rules' order and no late event,
       and the guide gives the wait (up to 2^17 - 1 ticks plus the drain)
       and its cause.
     - bench run ``test=late,margin`` (the insert behind a full shard)
   * - W5
     - The drain time was given as a few hundred cycles, and the derivation
       left out later-checked entries that go ahead of an insert. A full
       shard of entries within 64 ticks drains in 2,533 cycles, and a stream
       of inserts each 2^16 late held an entry at the largest lead until
       2^16 ticks past its deadline.
     - low
     - The derivation takes the later of the blockers' deadlines and the
       insert's deadline plus 2^16, and gives the measured drain.
     - ``make -C model drain``

Checked and found sound: the clamp at every edge of the window (2^17 - 1,
2^17, 2^19 - 1, 2^19, 2^20 - 2^16 - 1 and 2^20 - 2^16 ticks ahead) at time
bases of 0, 0x0FFFE, 0x10000, 0xF0000, 0xFFFFF and 0x12345, each insert
clamped and counted once, no blocker checked after the insert it holds back
(the queues and the insert buffer are first in first out, and the refill
and held-entry registers hold only entries of their own shard), a core reset
clearing the steering, the queues, the tiles and the time base together, and
both cases of W1 under the new window (the late insert leaves within 8 and
about 1,000 cycles, ``late`` set, no late event).
