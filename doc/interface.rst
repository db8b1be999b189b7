Elbaite-TQ interface guide
==========================

This guide gives what you see at the ports and registers of ``elbaite_tq``,
fully enough to verify the block from outside. Times are in cycles of
``core_clk`` unless a port belongs to ``hclk``. Every port is registered next
to its pin.

Ports
-----

=====================  =====  =====  ==========================================
port                   dir    width  function
=====================  =====  =====  ==========================================
``core_clk``           in     1      core clock, 1.111 ns
``core_rst_n``         in     1      core reset, active low, asynchronous
``hclk``               in     1      fabric clock, 2.0 ns
``hresetn``            in     1      fabric reset, active low, asynchronous
``insert_valid``       in     1      insert stream valid
``insert_ready``       out    1      insert stream ready
``insert_data``        in     35     ``{handle[14:0], deadline[19:0]}``
``release_valid``      out    8      release stream valid, one per shard
``release_ready``      in     8      release stream ready, one per shard
``release_data``       out    264    shard ``k`` at bits ``33k+32`` to ``33k``:
                                     ``{late, handle[14:3], deadline[19:0]}``
``time_tick``          in     1      advance the time base in this cycle
``time_now``           out    20     the time base
``hsel``               in     1      AHB-Lite select
``haddr``              in     12     AHB-Lite byte address
``htrans``             in     2      AHB-Lite transfer type
``hwrite``             in     1      AHB-Lite write
``hsize``              in     3      AHB-Lite size (word accesses only)
``hwdata``             in     32     AHB-Lite write data
``hready``             in     1      AHB-Lite bus ready
``hreadyout``          out    1      AHB-Lite slave ready
``hresp``              out    1      AHB-Lite response, 1 is ERROR
``hrdata``             out    32     AHB-Lite read data
``scan_clk0`` to 3     in     1      shift-phase clocks
``scan_mode``          in     1      0 in functional mode
``scan_en``            in     1      0 in functional mode
``scan_in``            in     N      chain inputs, set at layout
``scan_out``           out    N      chain outputs, set at layout
=====================  =====  =====  ==========================================

Both streams use valid and ready: a transfer takes place at a rising edge of
``core_clk`` at which both are high. Once valid is high it stays high, with
the data unchanged, until the transfer.

Insert stream
-------------

An insert goes to shard ``handle[2:0]``, and the shard stores
``handle[14:3]`` with the deadline. ``insert_ready`` is low only when the
steering holds two inserts that it can't pass on, which happens when the
target shard's 8-entry queue is full. Inserts are taken in order, so an
insert for a full shard holds the stream until its queue has room.

The deadline is checked against ``time_now`` in the cycle after the transfer
(the same value when ``time_tick`` was low at that edge), and clamped into
the window below. Either clamp increments ``WINDOW_COUNT`` and sets
``ERROR[8]``.

==========================================  ========================================
deadline at the check                       stored deadline
==========================================  ========================================
0 to 2^17 - 1 ticks ahead of ``time_now``   as given
2^17 to 2^19 - 1 ticks ahead                ``time_now + 2^17 - 1``
1 to 2^16 ticks late                        as given
2^16 + 1 to 2^19 ticks late                 ``time_now - 2^16``
==========================================  ========================================

An insert that waits behind others before it reaches its shard keeps its
checked deadline. The window leaves room for that wait: while every release
port is ready, each shard orders its entries as the release stream rules
below give and raises no late event. An insert waits up to 2^17 - 1 ticks
and a drain time of a few thousand cycles when its own shard, or the shard
of an insert ahead of it in the steering, is full.

A stalled release port must not let any entry wait 2^18 ticks past its
deadline. This covers every entry taken at the insert port, for any shard
and wherever it waits. A stall that fills its shard holds the whole insert
stream, so it must end within 196,608 ticks (2^18 - 2^16). The late event
then shows on the shard whose sorter the late entry reaches, which can be
another shard than the stalled one.

Release streams
---------------

Shard ``k`` offers its entries on ``release_valid[k]`` and
``release_data[33k+32:33k]`` in deadline order:

- An entry is offered only after ``time_now`` has reached its deadline
  (``deadline`` not later than ``time_now``).
- Each shard takes its inserts in the order of the insert port. Of two
  entries of one shard, the one taken first at the insert port leaves first
  when its deadline is earlier. An entry leaves before every later entry of
  its shard that was in its sorter or spill store when it left the sorter.
  An insert that still waits in its shard's queue or insert buffer is not
  yet in the sorter, so an entry with a later deadline can leave ahead of
  it. That wait is short unless its shard, or the shard of an insert ahead
  of it in the steering, is full or refilling.
- Entries with equal deadlines leave in any order.
- ``late`` is set when the shard's time base was strictly later than the
  deadline in the cycle in which the entry left the sorter. The shard's time
  base is ``time_now`` two cycles earlier, and the entry appears on the port
  at least one cycle after it left. Up to four entries wait between the
  sorter and the port, two in the shard's release register and two in the
  port's skid buffer.
- A shard releases at most one entry a cycle. An entry that is due leaves
  while its port is ready, but its wait has no fixed bound, because it grows
  with the due entries and stored blocks ahead of it, and the release of a
  stored block waits for its refill. A shard with nothing else to do shows a
  block's first entry at most 9 cycles after the last entry ahead of it. It
  takes 9 when the refill starts only once that entry has left the sorter
  (low mark 1), and fewer when the refill starts while entries ahead still
  leave. In the testbench's peak workload with seed 1, the longest wait
  after the deadline, less one cycle for each entry released ahead, was 41
  cycles at a deadline spread of 1,024 ticks and 102 cycles at 4,096. These
  are that one run's figures (run record Insert throughput in the peak
  workload, section Wide spreads), not a bound.

Each entry taken at the insert port leaves exactly once, unless a core reset
clears it.

Time base
---------

``time_now`` starts at 0 after a core reset and advances by one, modulo 2^20,
after each ``core_clk`` edge at which ``time_tick`` was high. The first
``time_tick`` that counts after a core reset is the one sampled at the fifth
``core_clk`` edge after ``core_rst_n`` rises, the edge at which
``insert_ready`` rises.

Order where requests meet
-------------------------

==================================================  ======================================================
case                                                outcome
==================================================  ======================================================
insert and release of one shard in one cycle        both proceed. The insert enters the sorter one cycle
                                                    later when the head leaves in that cycle.
insert with a deadline equal to a stored entry's    either may leave first
head equal to a stored block's first deadline       either may leave first
full shard                                          the shard's queue fills, then ``insert_ready`` falls
                                                    when the next insert for that shard arrives; inserts
                                                    resume as the shard releases
insert while a refill pauses the shard              queued in the shard's 8-entry queue
spill and refill want the one SRAM port             the spill's two write cycles go first
insert outside the window                           clamped to the window's edge and counted
release port stalled past the lateness limit        ``ERROR[k]`` is set and ``LATE_COUNT[k]``
(2^18 ticks)                                        increments once shard k's sorter head or earliest
                                                    stored block reaches a lateness of 2^18 - 2 ticks
                                                    by the shard's time base. Shard k can be another
                                                    shard than the stalled one. The entries past the
                                                    sorter are not watched. Order is no longer
                                                    guaranteed.
ERROR clear and the bit's own event in one core     the bit stays set. The event's counter counts as
cycle                                               usual
ERROR clear while a clear is in flight              no wait state. Its bits join the next clear, which
                                                    is sent when the one in flight ends
ERROR clear and a ``WATER`` write back to back,     both take effect, each through its own handshake.
in either order                                     Neither waits for the other
read of a core register after an ERROR clear,       the snapshot waits until the core has taken the
back to back or later                               clear, so an ``ERROR`` read shows the clear
read of ``STATUS`` right after an ERROR clear       ``STATUS[2]`` reads 1 if any of bits 8 to 0 was
                                                    written as 1
ERROR clear during a core reset                     two-cycle ERROR response while ``STATUS[0]`` reads
                                                    1, and nothing is cleared. A clear in flight when
                                                    the fabric sees the reset is dropped, because the
                                                    reset clears ``ERROR``, and ``STATUS[2]`` falls
ERROR clear during a fabric reset                   a clear that the core has not taken when
                                                    ``hresetn`` falls is either applied or dropped.
                                                    Read ``ERROR`` after the reset to see which
ERROR clear in the first cycle after                ERROR response while ``STATUS[0]`` still reads 1,
``core_rst_n`` rises                                up to seven ``hclk`` cycles after the rise
ERROR clear in the first cycle after                served normally: the clear is sent to the core
``hresetn`` rises                                   once the fabric leaves reset
AHB read of a core register during a core reset     ERROR response, no wait on the core
AHB read when a core reset starts mid-transfer      ERROR response, unless the core had already taken
                                                    the snapshot; the read then ends OKAY with it
water-mark write during a water-mark handshake      stored at once; the core receives the last value
                                                    written when the handshake in flight ends
AHB access in the first cycle after a fabric reset  served normally
==================================================  ======================================================

A shard holds up to ``SORTER_DEPTH`` + 512 - 16 entries (544) in its sorter
and spill store. ``OCCUPANCY`` also counts the two entries of its insert
buffer and, behind a stalled port, the two of its release register, so it
reads at most 548, and the shard's queue in the steering then fills. A block that a
partial refill has taken entries from keeps its slot with fewer entries, so a
shard can also fill at fewer entries. Once at most one slot is free, the
shard refills its blocks of eight entries or fewer whole, one at a time, so
a full shard comes to hold at least 320 entries before it refuses inserts.

AHB-Lite registers
------------------

Transfers are 32-bit words. ``hsize`` is not checked, and the low two address
bits are ignored. A write to a read-only or unmapped address is ignored and
ends OKAY with no wait state, also at a core register and while ``STATUS[0]``
reads 1. Unmapped addresses read as 0 with an OKAY response. Registers in the
fabric domain answer with no wait state. A read of a core register answers
after a snapshot handshake, which takes about 8 ``hclk`` cycles of wait
states, and with a two-cycle ERROR response while the core is in reset.

========  =================  ====  ======  =========================================
address   name               type  domain  contents
========  =================  ====  ======  =========================================
0x000     ``ID``             RO    fabric  [31:12] 0x45545, [11:8] revision, [7:0]
                                           ``SORTER_DEPTH``
0x004     ``WATER``          RW    fabric  [5:0] high mark, [13:8] low mark
0x008     ``STATUS``         RO    fabric  [0] core in reset, [1] water marks in flight,
                                           [2] error clear in flight
0x00C     ``ERROR``          RW1C  core    [7:0] late error per shard, [8] window error
0x010     ``TIME``           RO    core    [19:0] time base
0x014     ``WINDOW_COUNT``   RO    core    inserts clamped to the window
0x100     ``INSERTS[k]``     RO    core    inserts taken by shard ``k`` (at 0x100 + 0x20k)
0x104     ``RELEASES[k]``    RO    core    entries released by shard ``k``
0x108     ``SPILLS[k]``      RO    core    blocks spilled by shard ``k``
0x10C     ``REFILLS[k]``     RO    core    refills of shard ``k``, whole or partial, counted when the first entry enters
0x110     ``OCCUPANCY[k]``   RO    core    [9:0] entries held by shard ``k``
0x114     ``LATE_COUNT[k]``  RO    core    late events of shard ``k``
========  =================  ====  ======  =========================================

The counters are 32 bits, wrap, and clear on a core reset. ``WATER`` resets to high 32 and low 8, and a
write is clamped to the legal range (low 1 to ``SORTER_DEPTH - 18``, then
high from low + 16 to ``SORTER_DEPTH - 2``), so a read returns the clamped
value. ``STATUS[1]`` reads 1 from the data phase of a ``WATER`` write until
the core has taken the marks, so a read of ``STATUS`` whose address phase is
that data phase sees it.

The revision in ``ID[11:8]`` is 2 from release 1.2, so ``ID`` reads
0x4554_5230. Release 1.1 reads 0x4554_5130 (revision 1), its ``ERROR``
register is read-only, and its window stores leads up to 2^18 - 1 and
lateness up to 2^18 ticks.

An ``ERROR`` bit is set by its event and stays set until you clear it or the
core is reset. Bit ``k`` is set when a late condition of shard ``k`` starts,
and bit 8 at the edge that ends the window check's cycle of a clamped
insert. Each late condition counts once in ``LATE_COUNT[k]`` and sets the bit
once, so a clear while a port is still stalled leaves the bit at 0 until the
next late condition. Writing 1 to a bit clears it, and writing 0 leaves it
as it is.

While the core runs, the write ends OKAY with no wait state. While
``STATUS[0]`` reads 1 it ends with the two-cycle ERROR response of a core
register and clears nothing. The fabric collects the bits written as 1 and
sends them to the core by a request and acknowledge. The core takes the
request at the first ``core_clk`` edge at which its synchronized copy reads
1, and clears the bits at the next edge. A bit whose event is taken at that
same edge stays set, and one whose event came earlier is cleared, though
its counter counts the event. ``STATUS[2]`` reads 1 from the write's data
phase, so a read of ``STATUS`` whose address phase is that data phase sees
it, until the core has taken the clear. Bits written while a clear is in
flight, the cycle in which the waiting bits are sent included, go together
in the next clear. A write whose bits 8 to 0 are all 0 sends nothing.

A read of a core register whose address phase comes in or after the data
phase of a clear waits until the core has taken the clear, so the read
returns ``ERROR`` with the clear applied. Such a read can take up to about
30 ``hclk`` cycles of wait states when a second clear is waiting behind the
one in flight.

A clear that is waiting or in flight is dropped when the fabric sees the
core in reset, because the core reset clears ``ERROR`` itself, and
``STATUS[2]`` then falls. A fabric reset clears the waiting bits, and a
clear that the core has not taken when ``hresetn`` falls is either applied
or dropped.

Resets
------

========================  =========================================================
reset                     what it does
========================  =========================================================
``core_rst_n`` alone      clears the shards, queues, release ports, time base,
                          counters and ``ERROR``, and drops a waiting or
                          in-flight ``ERROR`` clear. ``insert_ready`` and
                          ``release_valid`` are low from the fourth edge after the
                          fall until the fifth edge after the rise. The water marks
                          are sent again when it ends.
``hresetn`` alone         ``WATER`` returns to its reset value and a transfer in
                          progress ends. ``hreadyout`` is high from the third
                          ``hclk`` edge after the fall. Waiting ``ERROR`` clear
                          bits are dropped, and the marks are sent to the core
                          when it ends. The shards keep their entries, and
                          ``ERROR`` keeps every bit that no clear had reached.
both                      everything above
========================  =========================================================

The fabric learns that the core has left reset through a two-stage
synchronizer from the core's own synchronized reset, which rises up to five
``core_clk`` cycles after ``core_rst_n``. A read of a core register, or a
write to ``ERROR``, therefore answers ERROR until up to seven ``hclk``
cycles after ``core_rst_n`` rises. The first access after either
reset ends is otherwise served normally, and a ``WATER`` write in the first
cycle after ``hresetn`` rises takes effect, as does an ``ERROR`` clear.

Each reset must be held low for at least 16 ``core_clk`` cycles and 8 ``hclk``
cycles. No port accepts a transfer while the logic behind it is in reset:
``insert_ready`` and ``release_valid`` are low, and an AHB read of a core
register or a write to ``ERROR`` ends with ERROR. A write to a read-only
register still ends OKAY with no wait state and changes nothing.
