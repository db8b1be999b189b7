Elbaite-TQ specification
========================

Elbaite-TQ is the shaper timer queue of one egress pipe of a line-card
traffic manager. It holds pending shaper deadlines in eight independent
shards and releases each entry once the time base has reached its deadline,
in deadline order within its shard. It is built in ASAP7 with a core clock
of 900 MHz (1.111 ns). The design is hierarchical: one logic-only shard tile
(``tq_shard``) is hardened once and placed eight times, and the top level
(``elbaite_tq``) holds the eight spill SRAMs with their pipeline registers,
the insert steering, the release ports, the time base and an AHB-Lite slave
on the fabric clock.

The ports and registers as seen from outside, and the outcome wherever
requests meet, are given in the interface guide (doc/interface.rst). This
document gives the design behind them. The cycle-level reference model in
``model/`` follows this document, and where the two differ this document
holds.

Entries and the deadline window
-------------------------------

An entry is 32 bits: a 20-bit wrapping deadline in bits 19 to 0 and a 12-bit
queue handle in bits 31 to 20. Deadline ``a`` is earlier than ``b`` when bit
19 of ``a - b`` (modulo 2^20) is set. Every comparison in the design uses
this rule, and equal deadlines are neither earlier nor later than each other.
The rule orders two deadlines correctly only while they lie within
2^19 - 1 ticks of each other.

The time base is a 20-bit counter that advances by one in each core cycle in
which ``time_tick`` is high. The insert steering checks each insert against
it once, in the cycle after the transfer, and clamps the deadline into a
window that is much narrower than the compare's span:

========================  ==================================================
limit                     value
========================  ==================================================
lead of an insert         at most 2^17 - 1 ticks after ``time_now``
lateness of an insert     at most 2^16 ticks past its deadline
lateness of an entry      at most 2^18 ticks past its deadline (integration
                          rule for a stalled release port)
========================  ==================================================

The difference ``d = deadline - time_now`` (modulo 2^20) decides the action.
Bit 19 of ``d`` tells a lead from a lateness:

=============================  =================================  ==========================================
``d``                          meaning                            action
=============================  =================================  ==========================================
0 to 2^17 - 1                  lead of 0 to 2^17 - 1              stored as given
2^17 to 2^19 - 1               lead of 2^17 or more               deadline set to ``time_now + 2^17 - 1``
2^20 - 2^16 to 2^20 - 1        late by 1 to 2^16 ticks            stored as given, leaves late
2^19 to 2^20 - 2^16 - 1        late by more than 2^16             deadline set to ``time_now - 2^16``
=============================  =================================  ==========================================

A clamped insert increments the window counter and sets the sticky window
error bit. It is stored and released like any other entry.

An entry goes on aging after its check while it waits in the steering, in
its shard's queue, in the tile's insert buffer and in the sorter, so the
window leaves room for that wait. Every entry that holds an insert back on
its way to the sorter was checked before it: the insert ahead of it in the
steering, the entries ahead of it in its shard's queue and insert buffer,
and the entries of a full shard. Each of them is due at most 2^17 - 1 ticks
after the insert's own check. An entry checked later can still go ahead of
it in the sorter, but only while that entry's deadline is earlier, which
stops 2^16 ticks after the insert's deadline. With every release port ready,
an insert checked at ``t`` with deadline ``d`` therefore leaves by the later
of ``t + 2^17 - 1`` and ``d + 2^16``, plus a drain time ``W`` in which the
due entries still ahead of it leave. Its lateness stays at most
2^16 + 2^17 - 1 + ``W`` = 196,607 + ``W`` ticks, which is under the late
event's 2^18 - 2 while ``W`` is under 65,535 ticks. The entries that meet
it in the sorter lie at most 2^17 - 1 ticks ahead of their checks, so two
entries that meet lie at most 327,678 + ``W`` ticks apart, which the
compare orders while ``W`` is under 196,610 ticks.

``W`` is the drain of one full shard whose entries are all due: each stored
entry needs a merge cycle and a release cycle, and each refill waits for its
pick. In the reference model a full shard of 556 entries with deadlines
within 64 ticks of each other drains in at most 2,533 cycles after the last
deadline (``make -C model drain``, run record Deadline window), about a
twenty-fifth of the smaller bound. With its ports ready a shard therefore
orders every entry correctly and raises no late event.

The lateness limit is an integration rule for stalled ports. It covers
every entry taken at the insert port, for any shard and wherever it waits:
none may wait 2^18 ticks past its deadline. Up to that limit a late entry
and an insert at the largest lead lie at most 2^18 + 2^17 - 1 ticks apart,
which the compare still orders. A port that stalls long enough to fill its
shard holds the whole insert stream, and an insert behind it may already be
2^16 ticks late at its check, so such a stall must end within
2^18 - 2^16 ticks (196,608). The late event then shows on the shard whose
sorter the late entry reaches, which can be another shard than the stalled
one, and the entries past the sorter are not watched.

A tile raises its late event when its head entry, or the earliest deadline
of its stored blocks, has a lateness of 2^18 - 2 ticks or more by the tile's
time base, which trails ``time_now`` by two cycles. The event is a one-cycle
pulse when the condition starts. The condition counts as still present
while the sorter's head is empty, so the gaps between refilled entries raise
no new event, and it ends when a head whose lateness is under 2^18 - 2 is
seen. A stall
therefore gives one event while the late entries leave back to back, and one
more each time a late entry becomes the head again after one that is not
late. When the entries of a late refilled block interleave with later ones
already in the sorter, as in the tile testbench's ``sweep`` run, one stall
gave 13 to 17 events. The top counts the events per shard and sets that
shard's sticky late error bit, so the count is an upper bound on the
stalls.

Shard tile
----------

Each shard is a small priority queue (the sorter) in front of a spill store
of 32 blocks of 16 entries in its SRAM. ``SORTER_DEPTH`` (``D`` below) is 48.

Sorter
~~~~~~

The sorter is a systolic array of ``D`` cells, cell 0 being the head. Cell
``i`` holds a resident entry ``R[i]`` and a travelling entry ``T[i]``, the
entry that arrives at the cell in this cycle. Either can be empty, and an
empty entry is later than every deadline. Each cell computes, from
registered state only:

- ``keep[i]``, the earlier of ``R[i]`` and ``T[i]`` (``R[i]`` on a tie), and
- ``pass[i]``, the other one.

In a cycle without a release or a spill copy, every cell keeps ``keep[i]``
and passes ``pass[i]`` on to ``T[i+1]``. ``T[0]`` is loaded from the insert
path. The resident entries are in order at every clock edge, empty cells are
all behind the last resident, and each travelling entry ``T[i]`` is no
earlier than every resident ``R[0]`` to ``R[i-1]``. A travelling entry
settles in the first empty cell that it reaches.

In a release cycle the head leaves and the whole state moves one cell toward
the head: ``R[i]`` takes ``keep[i+1]``, ``T[i+1]`` takes ``pass[i+1]`` (the
later one stays as cell ``i+1``'s travelling entry), and ``T[0]`` holds its
entry, so that the insert path stalls for that cycle. No travelling entry is
ever passed without a compare. The release signal selects between the two
next states at the end of the cell's logic, after the compare.

``S`` counts the entries in the sorter, resident and travelling.

Release
~~~~~~~

The head ``R[0]`` leaves in a cycle when all of these hold:

1. ``R[0]`` is valid and not later than the tile's time base (due),
2. ``T[0]`` is empty, or ``R[0]`` is not later than ``T[0]``,
3. ``R[0]`` is not later than the minimum of the block tracker's tree, when
   it shows a stored block,
4. ``R[0]`` is not later than the held first entry of a block that was
   spilled within the tree's latency (see Block tracker),
5. ``R[0]`` is not later than the held first entry of a block that a
   partial refill left stored within the tree's latency (see Refill),
6. ``R[0]`` is not later than the next unmerged entry of a block that is
   being refilled, from its pick until the refill ends,
7. the first entry of a refill is not waiting to enter ``T[0]``,
8. the tile's release register has room, and
9. no spill copy takes place in the cycle.

Each term comes from registered state by one compare or less, and the terms
are formed side by side. The release register is a two-entry skid buffer, so
condition 8 is a registered signal, and condition 7 is a registered state of
the refill. Ties between the head and a block
release in either order, so equal deadlines can't stall the shard. The
released entry carries ``late`` set when the tile's time base was strictly
later than its deadline in the cycle in which it left.

Spill
~~~~~

A spill is due when ``S`` is greater than the high-water mark and a slot is
free. The tail zone is the last 16 residents, cells ``n - 16`` to ``n - 1``
where ``n`` is the number of residents, together with the travelling entries
``T[n - 16]`` to ``T[n]``. The last of these is the entry that would settle
in the first empty cell behind the tail: left out, it would settle behind
16 empty cells and a later entry could settle ahead of it.

The copy is taken in a cycle in which a spill is due, ``n`` is at least 16,
the spill buffer is empty, the held entry of the previous spill is free (see
Block tracker), no refill read is issued, and the tail zone holds no
travelling entry. In that cycle the 16 tail residents are copied into the
spill buffer and their cells are cleared, and the head does not leave. A
spill for the high-water mark waits for such a cycle while inserts and
releases go on, and it is dropped if releases bring ``S`` back to the mark.

A spill-first (see Refill) can't wait like that, because the head is blocked
until the refill. For it the copy also goes ahead with travelling entries in
the tail zone: each one is moved from ``T[j]`` to ``T[j - 16]`` instead of on
to ``T[j + 1]``. It is no earlier than every resident that stays, so it may
travel from there and settles in or before cell ``n - 16``. The move needs
``j`` to be at least 17 and ``T[j - 17]`` to be empty, because that entry
would otherwise move into ``T[j - 16]`` in the same cycle. The travelling
entries keep their spacing, because all of them advance together, so a
refill's entries (which enter on consecutive cycles) never block the move
by themselves. Inserts pause while a spill-first waits, so the tail zone
drains and the wait ends.

Moving entries for every spill was tried in the reference model. It raised the
peak-workload figure by only a few tenths of a percent, and while a shard
drains a full store it made spills follow every refill at once, before the
releases could bring ``S`` below the mark.

The copy reads cell ``i`` into lane ``i mod 16`` of the spill buffer, so that
every lane is a three-way selection at ``D`` = 48. The block is written to
the SRAM as it stands in the lanes: lanes 0 to 7 in word ``2s`` and lanes 8
to 15 in word ``2s + 1`` of slot ``s``, lane ``j`` at bits ``32j + 31`` to
``32j`` of its word. The lane of the earliest entry (``n mod 16``, its
rotation) is kept with the slot in the tracker, so no rotator is needed on
either side of the SRAM.

Block tracker
~~~~~~~~~~~~~

For each of the 32 slots the tracker keeps a state (free, stored or
refilling), the deadline of the block's first stored entry, its rotation
(the lane of that entry) and its size (1 to 16 entries). A spill takes the
lowest free slot, which becomes stored with size 16 in the copy cycle. A
partial refill returns its slot to stored with a later first entry, a
rotation advanced by the entries merged and a smaller size. The block's
entries stay in the SRAM as they were written, so a partial refill writes
nothing back. A pipelined
minimum tree over the stored slots gives the earliest block, its deadline
and its slot. The tree's output trails the slot states by its latency
(``TREE_LATENCY`` = 3 cycles), and two rules cover the lag:

- Until the tree shows a newly spilled block, the release also compares the
  head with that block's first entry, which the tile holds (condition 4).
  A new copy waits until the tree shows the previous block, so one held
  entry is enough. A block that a partial refill leaves stored is held in
  the same way in a register of its own (condition 5), because the refill
  can stop while a spill's entry is held. Only one refill runs at a time
  and a refill outlasts the tree's latency, so one such register is enough.
- A refill is picked only if the live state of the slot that the tree shows
  is still stored. A slot that has just been refilled is never read twice.

Refill
~~~~~~

A refill is due while the tree shows a stored block and any of these hold:
the block's deadline is earlier than the head, ``S`` is below the low-water
mark, or the sorter is empty. Only one refill runs at a time, from its pick
until it ends. None is picked while the spill buffer holds a block, a copy
wins over a pick in the same cycle, and no copy is taken in the cycle after
a pick, so the spill's writes and the refill's reads never meet at the port.
A refill outlasts the tree's latency, so the live-state check at the pick is
not needed while refills run one at a time. It is kept, because it costs one
gate and guards any later change that overlaps refills.

A refill is whole when no slot is free at its pick, and partial otherwise.
A whole refill merges every entry of the block, as every refill did in
release 1.0. A partial refill merges the block's entries only
while they are needed soon and the sorter has room, and leaves the rest in
their slot. The reason is the spread of a stored block. A spill copies the
last 16 residents, and at a wide deadline spread most of them are recent
inserts whose deadlines lie anywhere in the window. A whole refill of such a
block puts most of its entries straight back into the tail, where they are
spilled again, so that at a spread of 4,096 ticks a shard refilled three
times for every 16 releases and was closed to inserts for 400 of every 1,000
cycles.

The keep line is the first resident that the next copy would take,
``R[n - 16]`` with ``n`` residents, which the spill already selects for the
block's first deadline. An entry that merges ahead of it stays in the sorter
when the next copy takes the 16 tail residents, so a partial refill brings in
only entries that the next spill leaves alone. The tile registers the keep
line in every cycle, one cycle behind the residents, and it is empty while
fewer than 16 cells hold residents.

A partial refill is picked only when ``S`` is at most ``D - 5``, and a whole
refill only when ``S`` is at most ``D - 16``. A pick blocks the insert path
in its own cycle, so at most four inserts enter during the read cycles, and
the first entry of a partial refill always finds a free cell. In a cycle
without a release, the next entry of a partial refill enters ``T[0]`` when

1. ``S`` is below the room, which is ``D`` while a slot is free and
   ``D - 16`` once none is, and
2. it is the refill's first entry, or the registered keep line is empty,
   or the entry is earlier than it.

Otherwise the refill stops. Its slot becomes stored again with the entry
that did not enter as its first entry, and the tile holds that entry's
deadline from the stop until the tree shows the slot again, three cycles,
in the same way as condition 4 (release condition 5). In a release cycle the
refill neither takes an entry nor stops. An insert may enter ``T[0]`` in the
stop cycle. A stop is not taken in a copy cycle, because the copy and the
stop write a slot's first deadline, rotation and size through one port, so
the refill waits for one cycle with no entry entering. The last entry of a
refill may free its slot in a copy cycle, since that changes only the slot's
state. The room rule covers a spill that takes the
last free slot while a partial refill runs. The refill then stops at
``D - 16``, which leaves the room that the next refill needs, since that one
is whole.

When a refill is due and the sorter lacks the room for its pick, the shard
spills its tail first. That is safe, because every tail entry is at least as
late as the head, and a free slot always exists then (see Capacity).

Partial refills leave blocks with fewer entries in their slots. A block
whose entries lie far ahead (a slow shaper among fast ones) can be left with
one entry in a slot that is not picked again for up to 2^17 ticks, and such
slots would in the end hold the shard to a few dozen entries. A compaction
prevents that. In a cycle in which no refill is due or running, at most one
slot is free, the spill buffer is empty, ``S`` is at most ``D - 16``, and
neither held entry (conditions 4 and 5) is live, the shard picks the lowest
stored slot that holds at most eight entries and refills it whole. The
entries go to the tail and leave in full blocks with the next spills, and
the slot becomes free.

At the pick the slot becomes refilling. The two words are read on the next
two cycles, the word that holds the first stored entry first, into a two-word
(512-bit) refill buffer. From there the entries enter ``T[0]`` one a cycle
in deadline order, entry ``k`` from lane ``(rotation + k) mod 16``. New
inserts continue while the words are read and pause only while entries
enter. The first entry goes ahead of a release (release condition 7), and a
release in a later cycle holds ``T[0]`` and delays the next entry by one
cycle. A refill ends when its last entry has entered, and the slot becomes
free, or when a partial refill stops. Until the words arrive, release
condition 6 compares the head with the slot's first deadline from the
tracker, and for a compaction with the tree's minimum, which is never later
and is current because no held entry is live.

The refill latency, from the pick to the first entry in ``T[0]``:

=====  ================================================
cycle  stage
=====  ================================================
1      tile address register (``mem_addr``)
2      top address register
3      SRAM read
4      top read register (``mem_rdata``)
5      tile refill register
6      first entry in ``T[0]``
=====  ================================================

Six cycles for every refill, whole, partial or compaction, against the limit
of eight. The path has no spare stage, because the 256-bit read data turns
the notch corner between the SRAM and the tile.

Capacity and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``F`` free slots and ``U`` the entries of a whole refill that have not
yet entered the sorter (its size from the pick cycle on, then one fewer for
each entry that enters), the insert path takes a new entry when
``S + U < D - 16``, or when ``F >= 1`` and ``S + U < D``. Counting ``U`` from
the pick matters for a compaction, which can run with one slot free, because
new inserts go on during the refill's read and would otherwise take the
cells that the refill needs. A whole refill runs only with no slot free,
where the first rule already keeps ``S`` below ``D - 16``, so there ``U``
only adds margin. A partial refill counts no ``U``, because its pick leaves
room for its first entry and its merge stops at the room. The first rule keeps 16 cells free for a whole
refill once every slot is in use. Without a free slot, and outside a whole
refill, ``S`` is at most ``D - 16``, because only a whole refill raises it
further and that refill frees its slot. So whenever a refill is due with
``S > D - 16``, a free slot exists and a spill-first is possible.

A shard holds up to ``D - 16`` entries in the sorter and 16 entries in each
slot once every slot is in use, 544 at ``D`` = 48. Partial blocks lower
that. The compaction keeps a block of at most eight entries from holding a
slot once the slots run short. A shard whose slots each hold nine entries
or more holds at least ``D - 16 + 32 x 9`` entries, 320 at ``D`` = 48,
before it drops ``ins_ready``. The tile drops ``ins_ready`` when its insert
skid buffer holds two entries, and the top's queue for the shard then fills.

Water marks
~~~~~~~~~~~

The high-water and low-water marks come from the AHB register ``WATER``. The
legal range is:

- low at least 1 and at most ``D - 18``,
- high at least low + 16 and at most ``D - 2``.

A write is clamped into the range, low first and then high against the
clamped low. The reset values are high 32 and low 8. A low mark of at least
1 makes an empty sorter refill, and the 16-entry gap stops a refill from
causing an immediate spill.

Counters and status
~~~~~~~~~~~~~~~~~~~

The tile gives ``occupancy``, the number of entries that it holds (inserts
taken less releases), and one-cycle events for an insert taken, a release, a
spill copy, the first entry of a refill (whole or partial) entering the
sorter and the start of a late condition.

The top counts the events of each shard and keeps the error bits of the
``ERROR`` register in the core domain, one sticky late error per shard beside
that shard's counters and the window error beside the window counter. A bit
is set by its event and cleared by a core reset or by a clear from the
fabric. From release 1.2 the fabric sends a clear as a 9-bit mask. The core
registers the mask at the edge at which it takes the request, and every
masked bit clears at the next edge unless its event is taken at that same
edge, because the event takes priority over the clear.

Top level
---------

=================  ===================================================
unit               function
=================  ===================================================
insert steering    input skid register, window check, shard decode from
                   ``handle[2:0]``, push register, one 8-entry queue per
                   shard
release ports      a two-entry skid buffer per shard, registered outputs
spill store        ``tq_spill_ram`` per shard: address, control and write
                   registers, the ``fakeram7_64x256`` and its read register
time base          20-bit counter, ``time_now``, one more register per tile
AHB-Lite slave     ``hclk`` domain: identity, water marks, counters by
                   snapshot, status, error clear
crossings          water marks and error clears to the core by request and
                   acknowledge with held data; counters and time to the
                   fabric by snapshot
resets             one synchronizer per domain, each domain sees the other's
                   reset state
clocking           per-phase clock muxes for scan shift
=================  ===================================================

The insert stream stalls only when the queue of the target shard is full.
The checked entry is registered once before it fans out to the eight queues
along the spine, so an insert reaches its queue one cycle after it leaves
the skid register. A queue counts the push in flight in its full flag, so
the eighth entry is never refused and never overruns the queue.
In the peak workload each shard takes an eighth of the inserts and pauses
for 16 cycles for each refill.

Clocks, resets and modes
------------------------

=================================  =========================  =========  =======
clock                              period                     setup unc  hold unc
=================================  =========================  =========  =======
``core_clk``                       1.111 ns                   35 ps      8 ps
``hclk``                           2.0 ns, asynchronous       60 ps      8 ps
``scan_clk0`` to ``scan_clk3``     10 ns, rising at 0, 2.5,   200 ps     8 ps
                                   5 and 7.5 ns
=================================  =========================  =========  =======

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1, and each register takes its shift-phase clock through a clock mux.

``core_rst_n`` and ``hresetn`` are active low and asynchronous to their
clocks. Each passes through a two-stage synchronizer, and the domain behind
it is reset synchronously, because ASAP7's scan flop has no asynchronous
reset. Each domain learns the other's reset state through a two-stage
synchronizer.

A core reset alone clears every shard, the insert queues, the release ports,
the time base (``time_now`` shows it restarting at 0), the counters and the
error bits. The fabric domain sees the core in reset, answers counter reads
with an ERROR response, and sends the water marks again once the core's reset
ends. ``insert_ready`` and every ``release_valid`` are low from the fourth
``core_clk`` edge after ``core_rst_n`` falls until the fifth edge after it
rises. The two edges after the synchronizer come from two copy registers,
one for the spine and one for each shard, which stand near their loads,
because a single reset net into every core register misses the core period.
The tile registers the first copy at its port, so the tile and its shard's
top registers leave reset on the same edge.

A fabric reset alone returns ``WATER`` to its reset values and ends any
transfer in progress. When it ends, the marks are sent to the core. The
shards keep running on their current marks until the new ones arrive.
``hreadyout`` is high from the third ``hclk`` edge after ``hresetn`` falls.

Each reset must be held low for at least 16 ``core_clk`` cycles and 8
``hclk`` cycles. That covers the two-stage synchronizers of the reset itself,
the two-stage synchronizer through which the other domain sees it, and one
step of a handshake in flight on either side.

Crossings
~~~~~~~~~

Water marks go from the fabric to the core by a four-phase request and
acknowledge. The fabric holds the data in a register that changes only while
no request is out. A write during a handshake is stored at once and sent when
the current handshake ends, so the core ends with the last value written.
Two rules keep the handshake sound across the resets:

- A fabric reset does not clear the held data register, because the core may
  be capturing it. It clears the request and the ``WATER`` register, and the
  next handshake then sends the reset values.
- While the core sees the fabric in reset, it drops its acknowledge, takes
  no request and keeps its marks. Otherwise a stale acknowledge can complete
  a later handshake and the last write is lost. The request synchronizer has
  no reset. The fabric reset lowers the request itself, and the
  synchronizer follows within two ``core_clk`` cycles.

Both resets must last at least three cycles of each clock for these rules to
hold. The minimum lengths below cover that.

Error clears use a second four-phase handshake of the same form, with a
9-bit held mask. The fabric collects the bits written as 1 in a pending
mask. When no request is out and the acknowledge is low, it moves the
pending mask into the held mask and raises the request. Bits written later,
including those whose data phase is the cycle of the move, wait in the
pending mask for the next handshake. The core takes the request on its
synchronized copy while both domains run, registers the mask for one cycle
and acknowledges. A write to ``ERROR`` counts as in flight from its data
phase, when its bits are not yet in the pending mask, and a read of a core
register does not raise its snapshot request while a clear is in flight, so
a read that follows a clear sees it applied, back to back too. A write to
``ERROR`` while the fabric sees the core in reset gets the ERROR response of
a core register and is not collected. The data-phase flag of a write takes
no reset, as for ``WATER``, and during a fabric reset the pending mask keeps
the bits of a write whose data phase falls in that cycle, so a clear in the
first cycle after ``hresetn`` rises is kept and sent once the fabric leaves
reset. The clear handshake keeps apart from the water-mark handshake, so
either can be in flight while the other starts. Two rules keep it sound
across the resets:

- The fabric drops the request and the pending mask while it sees the core in
  reset, because the reset clears the error bits and a clear that arrived
  after the reset could clear a bit set since.
- A fabric reset clears the request and the pending mask, but not the held
  mask, because the core may be capturing it.

The fabric lowers the request at most four ``hclk`` cycles after the core's
synchronized reset falls, and the core sees the request low at most three
``core_clk`` cycles after that. That is about 11.3 ns, within the 15
``core_clk`` cycles (16.7 ns) for which the shortest core reset holds the
core's own reset low after sampling, so the core never takes a clear from
before its reset. A clear that the core takes in the cycles before a fabric
reset reaches it is applied, so across a fabric reset the outcome of a
clear in flight is free.

A counter read sends a request with the register's index to the core. The
core captures the register into a held snapshot register and acknowledges,
and the fabric then completes the AHB transfer. A request left open by a
core reset is answered with an ERROR response.

Each synchronizer is a two-stage flop chain behind the wrapper
``tq_sync``, and only a held request, acknowledge or reset level crosses.

===========================  ==============  ================================
crossing                     scheme          held data
===========================  ==============  ================================
water-mark request, ack      synchronizer    ``mark_data`` (12 bits)
snapshot request, ack        synchronizer    ``snap_index`` to the core,
                                             ``snapshot`` to the fabric
error clear request, ack     synchronizer    ``clear_data`` (9 bits)
each domain's reset          synchronizer    none
===========================  ==============  ================================

Scan
~~~~

Every flop of both levels is a scan flop (``SDFHx1`` and its sizes, which
have only QN, so chains invert). The flops of each level are split into four
shift-phase groups of about equal size, each behind its own clock mux, so no
shift edge clocks more than 30% of the flops. In the tile the groups are
interleaved in bands of three sorter cells. The four mux-rooted subtrees
carry ``core_clk`` in ``func`` mode and are balanced, because every band edge
is a functional path between groups.

Chains are ordered by placement within one phase group and hold at most 320
flops, balanced within 10% over both levels. A chain that crosses phases
steps only between neighbouring phases through a lockup latch (``DLLx1``,
open while the launching phase's clock is low), never between phases 3 and 0.
Tile chains leave the top on scan ports of their own. Scan ports stand in the
RTL with outputs tied low, and the chains are stitched after placement.

The tile has 20 chains, five in each phase, and the top's own logic has 28,
seven in each phase, so no chain has to cross phases and no lockup latch is
needed. The first synthesis with these counts gave 1,430 to 1,460 tile flops
a phase, so 286 to 292 flops a chain, and 2,109 to 2,171 top flops a phase,
so 302 to 311 flops a chain. The shortest chain is then 92% of the longest.
Tile chain ``i`` of shard ``k`` is top chain ``20k + i``, and the top's own
chains are 160 to 187.

Floorplan
---------

Tile
~~~~

The tile outline is an L: the bounding box less a notch of a quarter of its
area at one corner. The notch holds that shard's SRAM and its top-level
registers. The outline is sized from the first synthesis for 58% of the L
area at the end of the flow. The plan's figures were a bounding box of about
80 x 112 um and a notch of 40 x 56 um, which holds the 33.25 x 46.8 um SRAM
with 6.75 um beside its pin edge and 9.2 um above it.

The plan estimated 24,000 cells for the tile and 15,000 for the top's own
logic. The first synthesis at depth 48 showed both to be low, and the planned
sizes are now those of the synthesized netlists that were signed off: 38,325
tile cells (sign-off of the sixth tile layout, RTL at 6b4c49c) and 32,654 of
the top's own (sign-off of the g1 top, synthesized from cdc147e). A sorter
cell costs about 509 cells, so 24,000 tile cells would need a depth of about
20, below the accepted range of 32 to 64. Depth 32 synthesizes to 29,997
tile cells, but in the peak workload the reference model then takes only 539
inserts per 1,000 cycles (high mark 17, low mark 1), against the 990
required, so the depth stays 48.

The outline was sized from a synthesis at depth 48 of 38,775 cells and 4,860
um2, with 5,794 flops. Counted at the size of their scan twins, the cells
take 5,283 um2. A first layout sized with 15% of growth for the clock tree,
hold buffers and repair grew only 3.3% by global routing and ended near 51%
of its L, so the outline is sized with 4% of growth: 5,494 um2 at the end,
which needs an L of 9,472 um2 at 58%. With widths on the 0.432 um site grid
and heights on the 2.16 um row pair, the outline is:

=======================  ==========================================
item                     size
=======================  ==========================================
bounding box             95.040 x 133.920 um
notch                    47.520 x 66.960 um, lower left
L area                   9,546 um2
SRAM in the notch        33.25 x 46.8 um, 14.3 um beside its pin
                         edge and 20.2 um above it
=======================  ==========================================

The notch is larger than planned, so the strip and band for the SRAM's
registers are wider than the plan's 6.75 and 9.2 um.

Spill-store pins stand on the notch's two inner edges: read data on the
vertical edge that faces the SRAM's pins, and write data and control on the
horizontal edge. Insert, release, time, configuration and scan pins stand on
the part of the spine-facing edge beside the notch. The tile routes M1 to
M6.

The insert and release skid buffers stand beside their pins, so every stream
port is registered close to its pin. The placer lays the sorter out by itself
as a snake of cells across the upper part of the L. The head (cell 0) stands
above the stream pins, near the notch corner and beside the refill buffer
that feeds ``T[0]``, and the tail (cell 47) stands at the upper right. The
tracker fills the right arm and the spill buffer stands above the notch. On
the signed-off sixth layout the registers of each unit are centred at:

======================  ================  =========
unit                    centre (um)       registers
======================  ================  =========
insert skid buffer      65.0, 6.2         67
release skid buffer     68.8, 14.4        69
sorter cell 0 (head)    63.6, 52.9        66
sorter cell 1           58.3, 62.4        66
sorter cell 2           38.9, 76.4        66
sorter cell 47 (tail)   80.4, 101.1       66
refill buffer           54.7, 29.2        563
tracker                 82.9, 41.0        1,306
spill buffer            41.0, 84.5        519
======================  ================  =========

The insert pins stand at x 63.0 to 71.0 um and the release pins at x 73.1 to
81.3 um on the bottom edge, so the head stands about 53 um above the insert
pins and about 65 um from the release pins. That distance lies between two
registers of the tile and enters no port path. Every port path starts or
ends at a skid buffer, the time register (``now_q``) or an event register
beside the pins. Timed on the sixth layout with sign-off's extracted
parasitics and the tile's functional constraints, the worst slack of each
is:

=====================  ========  ========  ========  ===================
path                   setup SS  hold SS   hold FF   worst setup path
=====================  ========  ========  ========  ===================
from ``ins_valid``     +60.2 ps  +66.9 ps  +19.6 ps  34 um, 8 cells
from ``ins_entry``     +109.6    +44.7     +15.8     29 um, 8 cells
from ``rel_ready``     +6.5      +76.3     +23.6     37 um, 10 cells
from ``now``           +146.2    +77.8     +14.1     25 um, 8 cells
to ``ins_ready``       +237.9    +135.6    +63.6     7 um, 3 cells
to ``rel_valid``       +230.5    +136.7    +76.8     18 um, 3 cells
to ``rel_entry``       +210.2    +112.6    +65.1     34 um, 3 cells
head to release skid   +170.0    +69.7     +15.1     88 um, 15 cells
=====================  ========  ========  ========  ===================

The lengths are measured along the path, pin to pin, and the cell counts
include the registers. From the insert skid buffer into the head, hold is
+138.4 ps at SS and +63.1 ps at FF, and the setup path is not among the
2,000 worst paths into any of the head's travelling-entry registers. The
tightest port path, ``rel_ready`` into the release skid buffer's spare
register, is the tile's worst setup path. It runs through two hold buffers
and the skid buffer's own enable fan-out (21 and then 39 loads) and does not
reach the sorter.

The planned arrangement was tried in a scratch placement from the sixth
layout's power-grid database (flow at d63e33f with an uncommitted hold
margin that these stages do not read). The head's registers were held in
four rows just above the skid buffers (y 18.9 to 20.0 um) during global
placement, and then freed for stitching and detailed placement. The sorter
then ran up the L from the pins (cell 1 stood 25 um from cell 0). Against
the sixth layout's own placement (made in the fifth layout's run, flow at
b3eac4d), at placement with ideal clocks:

==============================  ===============  ================
worst setup slack               placer's choice  head at the pins
==============================  ===============  ================
whole tile                      +72.6 ps         +6.0 ps
from ``rel_ready``              +78.1            +67.3
to ``rel_entry``                +208.8           +268.6
head to release skid            +186.7           +364.5
into the head                   +119.9           +24.7
==============================  ===============  ================

The output paths gained, but none of them is near its budget, and the
tightest input path lost 10.8 ps. The copy and release decisions, which run
from the control registers (``over_room`` first) into the selects of the
front cells, lengthened with the stretched front of the sorter and took the
tile's worst slack from +72.6 to +6.0 ps. Each arrangement was placed once,
so the placer's spread from run to run is not part of these figures. The
flow therefore keeps the placer's arrangement, with the head near the notch
corner.

Top
~~~

Two rows of four tiles face a horizontal spine. The upper row is R0, the
lower row is mirrored about the spine, and neighbours in a row are mirrored
left to right so that their notches pair up beside the spine. The channels
between tiles are at most 12 um. Each SRAM is turned so that its pin edge
faces its own tile. The read and address registers stand in the strip beside
the SRAM's pin edge, and the write registers and the SRAM's input hold
buffers in the band along the tile's horizontal inner edge. The spine holds
the insert steering, release ports, time base and AHB slave. The top routes
M1 to M7, and M7 is its only signal layer over the tiles.

Every pin of the top stands at one of the spine's two ends, on the die's left
or right edge between the two rows of tiles. A tile's chains stand at the end
nearer the tile:

==============================================================  =====
pins                                                            end
==============================================================  =====
``core_clk``, ``core_rst_n``, insert and time                   left
``hclk``, ``hresetn`` and the AHB-Lite slave                    left
``scan_clk0`` to ``scan_clk3``, ``scan_mode`` and ``scan_en``   left
chains of shards 0, 1, 4 and 5, and the top's own (160 to 187)  left
release streams                                                 right
chains of shards 2, 3, 6 and 7                                  right
==============================================================  =====

The AHB and scan pins were first placed along the die's top and bottom
edges, which lie over the tiles. The global router halves M7 over a block
that obstructs M6, because of the wide V6 and V7 vias, and its 10%
adjustment takes one more track, so M7 over a tile keeps about 3 of its 9
tracks a gcell. A net from such a pin to its port buffer in the spine then
steps across the tile, where M2, M4 and M6 have no capacity. With the pins
on the die edges (the 05:58 top run, RTL at cdc147e with the flow changes of
that session uncommitted), global routing left 1,420 overflow after 30 extra
iterations in 1,389 gcells, nearly all over the tiles beside the die's top
and bottom edges, with ``scan_out`` nets in 712 of them and ``scan_in`` nets
in 513. The same placement with those pins moved to the spine's ends kept
144 after 8 iterations, and the next full run with the pins at the ends
(06:47) left 11, all on M6 in the notches.

The CI check ``flow/top/check_pins.py`` holds these sides. It runs the
flow's pin stage on a stand-in of the floorplan, or on the placed database
that you name in ``TOP_CHECK_DB``, and fails when any port would stand at
the other end or beside the tiles.

Power
~~~~~

M8 and M9 carry power only, in a mesh fed from bumps at 48 um pitch that
alternate VDD and VSS over the whole block. Each bump has a pad of 16 x 16 um
and is modelled as the feed points on the M9 straps under its pad. M7 straps
join the mesh to the tiles' M6 power pins and to the spine's grid. The tile's
grid is M1 rails with M5 and M6 straps, no denser than its drop needs.

Late changes
------------

A change after release is made on copies of the released sources. The
released RTL and testbench stay as they are, and the change stands in
``eco/`` as patches to the RTL, the testbench, the assertions and the reset
testbench, which make applies to copies in ``build/eco/src``. The flow, the
sign-off configuration and the simulations of the changed level read the
copies. A change that must keep a routed database is made as a scripted ECO
on that database, with its own sign-off configuration that holds a
``[frozen]`` table against it. A change that is laid out anew goes through
the level's own flow.

Release 1.2 is release 1.1 with two such changes, both in the top: the
error clear (section Counters and status) and the deadline window (section
Entries and the deadline window). The tile is release 1.1's, and the top is
laid out anew from the patched RTL. The error clear adds 34 flops to the
top, 22 on the fabric clock and 12 on the core clock, which the top's scan
insertion stitches like every other flop.

Budgets
-------

===============================  ===========================================
budget                           figure
===============================  ===========================================
core path at SS                  1,111 ps less 35 ps uncertainty and about
                                 50 ps of OCV
release decision                 one 20-bit compare, a nine-input AND, and
                                 the fan-out to about 3,200 select pins
tracker minimum                  31 wrapping compares over 3 cycles
refill latency                   6 cycles for every refill, limit 8
static IR drop                   3% per rail at 1.25 times the peak workload,
                                 tile 0.5% and top 2.5%, which is 0.4% and
                                 2.0% at the 1.0 times that signoff measures
cells                            38,325 in the tile and 32,654 of the top's
                                 own at depth 48 (first estimate 24,000 and
                                 15,000). The locked ceilings are 48,000 and
                                 30,000, and a synthesized netlist may hold
                                 1.5 times its ceiling.
tile utilization                 58% of the L area at the end of the flow
hold buffers                     under 8% of tile cell area, both modes
SLVT                             at most 35% of cells at each level
insert throughput                at least 990 inserts per 1,000 cycles in the
                                 peak workload, with deadlines over 1,024
                                 ticks and over 4,096 ticks, counted by the
                                 testbench over 16,000 cycles after a warm-up
                                 of 6,000
===============================  ===========================================

The static drop is linear in current, so the 1.25 times limits scale to the
1.0 times workload by dividing by 1.25.

Throughput. In the peak workload every insert carries a deadline drawn
uniformly from ``time_now`` to ``time_now + 1023``, every port is ready, and
``time_tick`` is high in every cycle. A shard then holds about 64 entries
and two or three stored blocks, and spills about five and refills about nine
times in 1,000 cycles. Each refill closes the shard to inserts for the cycles
in which its entries enter, and the 8-entry queue absorbs that. The second
measurement draws the deadlines from ``time_now`` to ``time_now + 4095``. A
shard then holds about 256 entries in about 27 of its 32 slots, and a refill
merges about four entries, so that it refills about 35 times in 1,000 cycles
and each refill closes the shard for only those few cycles. The reference
model's table in the run records gives the figure against the spread (seed
1, 30,000 cycles with the first 7,500 left out). Past about 5,000 ticks the
partial blocks fill the slots, whole refills and compactions return, and
the figure falls. Over 200,000 cycles after a warm-up of 50,000, eight
draws of the workload (seeds 1 to 8) gave a steady rate at 6,144 ticks of
902 to 914 inserts per 1,000 cycles on the RTL and 910 to 917 in the model,
and at 8,192 ticks 771 to 799 and 789 to 800 (run record Insert throughput
in the peak workload, section Wide spreads). These ranges are the spread of
the draws measured, not a bound, and no lower figure is given for these
spreads. A single draw can fall well below them: once one shard reaches its
limit and its queue fills, the insert steering holds the whole insert stream,
and the rate stays low for as long as that shard stays full (at 8,192 ticks,
50,000-cycle blocks of two draws over 500,000 cycles ranged from 729 to
805). That is a limit of the 32 slots against partial blocks at
``SORTER_DEPTH`` 48.
