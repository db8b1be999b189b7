#!/usr/bin/env python3
# Elbaite-TQ cycle-level reference model

import argparse
import collections
import heapq
import random
import sys

DEADLINE_BITS = 20
MASK = (1 << DEADLINE_BITS) - 1
HALF = 1 << (DEADLINE_BITS - 1)
QUARTER = 1 << (DEADLINE_BITS - 2)

SHARDS = 8
SLOTS = 32
BLOCK = 16
TREE_LATENCY = 3
QUEUE_DEPTH = 8
SKID_DEPTH = 2
SPILL_WAIT_LIMIT = 8
REFILL_LATENCY = 6
LATE_LIMIT = QUARTER - 2
LEAD_WINDOW = 1 << 17
LATE_WINDOW = 1 << 16

FREE = 0
STORED = 1
REFILLING = 2

FAULTS = ("tail_zone", "held_entry", "live_state", "capacity", "relocation", "stop_held",
          "whole_when_full", "first_priority", "compaction")
VARIANTS = ("lazy", "wait_pause", "whole")
REFILL_LEAD = 32
PICK_GAP = 5
COMPACT_SIZE = 8

# Entries are ints: the unwrapped deadline in the upper bits, a serial number in
# the low 32. Comparing the upper bits matches the wrapping rule while every live
# deadline lies within 2^19 - 1 ticks, which the checker confirms.
SERIAL_BITS = 32
SERIAL_MASK = (1 << SERIAL_BITS) - 1


def deadline_of(key):
    return key >> SERIAL_BITS


def serial_of(key):
    return key & SERIAL_MASK


def earlier(a, b):
    return ((a - b) & MASK) >> (DEADLINE_BITS - 1) == 1


def clamp_marks(high, low, depth):
    low = max(1, min(low, depth - 18))
    high = max(low + 16, min(high, depth - 2))
    return high, low


class ModelError(Exception):
    pass


class Shard:
    def __init__(self, index, depth, high, low, faults, variants, stats_from, whole_below=1):
        self.index = index
        self.whole_below = whole_below
        self.depth = depth
        self.high, self.low = clamp_marks(high, low, depth)
        self.faults = faults
        self.variants = variants
        self.stats_from = stats_from

        # sorter
        self.resident = [None] * depth
        self.travel = {}
        self.residents = 0
        self.count = 0

        # tracker and spill store
        self.state = [FREE] * SLOTS
        self.first = [0] * SLOTS
        self.rotation = [0] * SLOTS
        self.remaining = [BLOCK] * SLOTS
        self.memory = [[None] * 8 for _ in range(2 * SLOTS)]
        self.free_slots = SLOTS
        self.stored_slots = 0
        self.tree_pipe = collections.deque([None] * (TREE_LATENCY + 1))
        self.tree_dirty = True
        self.tree_live = None
        self.held = None
        self.held_age = 0

        # spill buffer and wait
        self.spill_lanes = None
        self.spill_slot = 0
        self.spill_words = 0
        self.spill_wait = 0
        self.longest_wait = 0
        self.spill_first = False

        # refill
        self.refill_slot = None
        self.refill_age = 0
        self.refill_entered = 0
        self.refill_entries = None
        self.refill_words = []
        self.refill_whole = True
        self.refill_size = BLOCK
        self.refill_pick_cycle = None
        self.refill_first = None
        self.longest_latency = 0

        # keep line register and the minimum of a block left partly stored,
        # until the tree shows it
        self.keep = None
        self.stop_held = None
        self.stop_age = 0

        # tile insert skid and release register
        self.insert_skid = collections.deque()
        self.release_reg = collections.deque()

        # late event
        self.late_condition = False
        self.late_events = 0

        # release order reference
        self.pending = []
        self.gone = set()
        self.entered = 0
        self.released = 0
        self.last_release = 0
        self.ready_since = None

        self.stats = collections.Counter()

    # ---- derived signals

    def tree_out(self):
        return self.tree_pipe[0]

    def live_minimum(self):
        if self.tree_dirty:
            best = None
            for slot in range(SLOTS):
                if self.state[slot] == STORED:
                    if best is None or self.first[slot] < best[0]:
                        best = (self.first[slot], slot)
            self.tree_live = best
            self.tree_dirty = False
        return self.tree_live

    def tail_clear(self):
        n = self.residents
        if "relocation" not in self.faults and self.spill_first:
            top = n - 1 if "tail_zone" in self.faults else n
            for position in self.travel:
                if n - BLOCK <= position <= top:
                    if position < BLOCK + 1 or (position - BLOCK - 1) in self.travel:
                        return False
            return True
        top = n - 1 if "tail_zone" in self.faults else n
        for position in self.travel:
            if n - BLOCK <= position <= top:
                return False
        return True

    def next_unmerged(self):
        if self.refill_slot is None:
            return None
        if self.refill_entered == 0:
            return self.refill_first
        return deadline_of(self.refill_entries[self.refill_entered])

    def insert_ready(self):
        return len(self.insert_skid) < SKID_DEPTH

    def insert_paused(self):
        if "wait_pause" in self.variants:
            return self.spill_wait >= SPILL_WAIT_LIMIT
        return self.spill_first

    # ---- one clock cycle

    def step(self, cycle, tile_now, release_room):
        depth = self.depth
        resident = self.resident
        head = resident[0]
        head_deadline = deadline_of(head) if head is not None else None
        tree = self.tree_out()
        count = self.count
        n = self.residents
        refill_running = self.refill_slot is not None
        counting = cycle >= self.stats_from

        # keep line: the first resident that the next copy would take
        keep = self.keep
        keep_next = deadline_of(resident[n - BLOCK]) if n >= BLOCK else None
        partial = "whole" not in self.variants and self.free_slots >= self.whole_below
        if "whole_when_full" in self.faults:
            partial = "whole" not in self.variants

        # refill due
        refill_due = False
        if tree is not None:
            if "lazy" in self.variants:
                if tree[0] <= tile_now + REFILL_LEAD or count < self.low:
                    refill_due = True
            elif head is None or tree[0] < head_deadline or count < self.low:
                refill_due = True

        # spill due, spill first
        # A partial refill reserves no cells, so it is picked only while the four
        # inserts of its read cycles leave a cell for its first entry.
        room_limit = depth - BLOCK if not partial else depth - PICK_GAP
        spill_due = count > self.high and self.free_slots >= 1
        self.spill_first = refill_due and not refill_running and count > room_limit
        if self.spill_first:
            spill_due = True
            if self.free_slots < 1:
                raise ModelError(f"shard {self.index} cycle {cycle}: spill first with no free slot")

        # copy decision
        reading = self.refill_slot is not None and self.refill_age <= 2
        copy = (spill_due and n >= BLOCK and self.spill_lanes is None
                and self.held is None and not reading and self.tail_clear())

        # release decision
        release = False
        if head is not None and head_deadline <= tile_now and not copy:
            release = release_room
            entry0 = self.travel.get(0)
            if release and entry0 is not None and deadline_of(entry0) < head_deadline:
                release = False
            if release and tree is not None and tree[0] < head_deadline:
                release = False
            if (release and self.held is not None and "held_entry" not in self.faults
                    and self.held < head_deadline):
                release = False
            if (release and self.stop_held is not None and "stop_held" not in self.faults
                    and self.stop_held < head_deadline):
                release = False
            # The first entry of a refill goes ahead of a release, which holds
            # the refill latency at six cycles.
            if (release and refill_running and self.refill_entered == 0
                    and self.refill_age >= REFILL_LATENCY - 1 and "first_priority" not in self.faults):
                release = False
            if release and refill_running:
                unmerged = self.next_unmerged()
                if unmerged < head_deadline:
                    release = False

        # refill pick
        pick = False
        compact = None
        if (refill_due and not refill_running and self.spill_lanes is None and not copy
                and count <= room_limit):
            if self.state[tree[1]] == STORED or "live_state" in self.faults:
                pick = True

        # With at most one slot free and nothing due, refill the lowest small
        # block whole, so that partial blocks can't pin the slots
        if (not pick and not refill_due and not refill_running and self.spill_lanes is None
                and not copy and self.free_slots <= 1 and count <= depth - BLOCK
                and self.held is None and self.stop_held is None and tree is not None
                and "compaction" not in self.faults):
            for slot in range(SLOTS):
                if self.state[slot] == STORED and self.remaining[slot] <= COMPACT_SIZE:
                    compact = slot
                    break
            if compact is not None:
                pick = True

        # merge or stop: a partial refill takes its next entry only while the
        # sorter has room and the entry is earlier than the keep line
        merging = refill_running and self.refill_age >= REFILL_LATENCY - 1
        stop = False
        if merging and not release and not self.refill_whole:
            candidate = deadline_of(self.refill_entries[self.refill_entered])
            wanted = keep is None or candidate < keep or self.refill_entered == 0
            # A spill can take the last free slot while a partial refill runs; the
            # merge then stops at the room that a whole refill needs.
            room = depth if self.free_slots >= 1 else depth - BLOCK
            if count >= room or not wanted:
                # A copy cycle holds the stop for a cycle, since both write the
                # slot table.
                stop = not copy
                merging = False

        # insert path
        load = None
        if not release:
            if merging:
                load = self.refill_entries[self.refill_entered]
            elif self.insert_skid and not self.insert_paused() and not pick:
                reserved = 0
                if "capacity" not in self.faults:
                    if refill_running and self.refill_whole:
                        reserved = self.refill_size - self.refill_entered
                    elif pick and compact is not None:
                        reserved = self.remaining[compact]
                    elif pick and not partial:
                        reserved = self.remaining[tree[1]]
                occupied = count + reserved
                if occupied < depth - BLOCK or (self.free_slots >= 1 and occupied < depth):
                    load = self.insert_skid.popleft()
                elif counting:
                    self.stats["capacity_blocked"] += 1
        paused_spill = self.insert_paused() and not merging and not release

        # statistics
        if counting:
            stats = self.stats
            stats["cycles"] += 1
            stats["count"] += count
            stats["stored"] += self.stored_slots
            stats["occupancy"] += self.entered - self.released + len(self.insert_skid)
            if merging:
                stats["refill_pause"] += 1
            if paused_spill:
                stats["insert_pause"] += 1
                if self.insert_skid:
                    stats["insert_pause_blocking"] += 1
            if spill_due and not copy:
                stats["spill_wait"] += 1
            if refill_due and not refill_running and not pick:
                stats["refill_blocked"] += 1
                if count > room_limit:
                    stats["refill_blocked_room"] += 1
            if head is not None and head_deadline <= tile_now and not release:
                stats["head_blocked"] += 1
            if copy:
                stats["spills"] += 1
            if pick:
                stats["refills"] += 1
                if compact is not None:
                    stats["compactions"] += 1
                if self.free_slots < self.whole_below or "whole" in self.variants:
                    stats["whole_refills"] += 1
            if merging and load is not None:
                stats["merged"] += 1
            if stop:
                stats["partial_stops"] += 1
                if self.refill_entered == 0:
                    stats["withdrawn"] += 1
            stats["used_slots"] += SLOTS - self.free_slots
            if release:
                stats["releases"] += 1
            if load is not None and not merging:
                stats["sorter_inserts"] += 1
            elif self.insert_skid:
                stats["closed"] += 1

        # sorter update
        released = None
        travel = self.travel
        moved = {}
        settled = 0
        if release:
            released = head
            if 0 in travel:
                moved[0] = travel[0]
            for position, entry in travel.items():
                if position == 0:
                    continue
                current = resident[position]
                if current is None:
                    resident[position] = entry
                    settled += 1
                elif deadline_of(entry) < deadline_of(current):
                    resident[position] = entry
                    moved[position] = current
                else:
                    moved[position] = entry
            resident = resident[1:]
            resident.append(None)
            self.resident = resident
            self.residents = n - 1 + settled
        else:
            for position, entry in travel.items():
                if (copy and "relocation" not in self.faults and self.spill_first and n - BLOCK <= position
                        and position <= (n - 1 if "tail_zone" in self.faults else n)):
                    if position - BLOCK in moved:
                        raise ModelError(f"shard {self.index} cycle {cycle}: relocation collides at {position - BLOCK}")
                    moved[position - BLOCK] = entry
                    continue
                current = resident[position]
                if current is None:
                    resident[position] = entry
                    settled += 1
                    continue
                if deadline_of(entry) < deadline_of(current):
                    resident[position] = entry
                    entry = current
                if position + 1 >= depth:
                    raise ModelError(f"shard {self.index} cycle {cycle}: sorter overflow, "
                                     f"entry {serial_of(entry)} passed out of cell {depth - 1}")
                moved[position + 1] = entry
            self.residents = n + settled
            if load is not None:
                moved[0] = load
        self.travel = moved

        # spill copy
        if copy:
            slot = self.state.index(FREE)
            lanes = [None] * BLOCK
            for cell in range(n - BLOCK, n):
                lanes[cell % BLOCK] = resident[cell]
                resident[cell] = None
            self.residents -= BLOCK
            self.spill_lanes = lanes
            self.spill_slot = slot
            self.spill_words = 0
            self.state[slot] = STORED
            self.first[slot] = deadline_of(lanes[n % BLOCK])
            self.rotation[slot] = n % BLOCK
            self.remaining[slot] = BLOCK
            self.free_slots -= 1
            self.stored_slots += 1
            self.tree_dirty = True
            self.held = self.first[slot]
            self.held_age = 0
        elif self.spill_lanes is not None:
            word = 2 * self.spill_slot + self.spill_words
            base = 8 * self.spill_words
            self.memory[word] = self.spill_lanes[base:base + 8]
            self.spill_words += 1
            if self.spill_words == 2:
                self.spill_lanes = None

        # age the held entry until the tree shows its block
        if self.held is not None and not copy:
            self.held_age += 1
            if self.held_age >= TREE_LATENCY:
                self.held = None

        # spill wait
        if spill_due and not copy:
            self.spill_wait += 1
            if counting:
                self.longest_wait = max(self.longest_wait, self.spill_wait)
        else:
            self.spill_wait = 0

        # refill progress
        # age the stopped block's minimum until the tree shows it
        if self.stop_held is not None:
            self.stop_age += 1
            if self.stop_age >= TREE_LATENCY:
                self.stop_held = None

        # refill progress
        if refill_running:
            if self.refill_age <= 2:
                self.read_word()
            self.refill_age += 1
            if merging and load is not None:
                if self.refill_entered == 0:
                    latency = cycle - self.refill_pick_cycle + 1
                    if counting:
                        self.longest_latency = max(self.longest_latency, latency)
                    if latency > 8:
                        raise ModelError(f"shard {self.index} cycle {cycle}: refill latency {latency}")
                self.refill_entered += 1
                if self.refill_entered == self.refill_size:
                    self.state[self.refill_slot] = FREE
                    self.remaining[self.refill_slot] = BLOCK
                    self.free_slots += 1
                    self.tree_dirty = True
                    self.refill_slot = None
                    self.refill_entries = None
            elif stop:
                if self.refill_entered == 0:
                    raise ModelError(f"shard {self.index} cycle {cycle}: refill stopped before its first entry")
                self.stop_refill()
        if pick:
            self.start_refill(tree[1] if compact is None else compact, cycle, compact is not None)

        # count and reference bookkeeping
        self.count = count + (1 if load is not None else 0) - (1 if release else 0) - (BLOCK if copy else 0)
        if load is not None and not merging:
            self.entered += 1
            heapq.heappush(self.pending, (deadline_of(load), serial_of(load)))
        self.just_released = released
        if released is not None:
            self.release_reg.append((released, tile_now > deadline_of(released)))
            self.released += 1
            self.last_release = cycle
            self.check_release(cycle, released, tile_now)

        # register the keep line one cycle behind the residents
        self.keep = keep_next

        # tree pipeline
        self.tree_pipe.popleft()
        self.tree_pipe.append(self.live_minimum())

        # late event
        condition = False
        if self.resident[0] is not None and tile_now - deadline_of(self.resident[0]) >= LATE_LIMIT:
            condition = True
        tree = self.tree_out()
        if tree is not None and tile_now - tree[0] >= LATE_LIMIT:
            condition = True
        if condition and not self.late_condition:
            self.late_events += 1
        self.late_condition = condition

    def start_refill(self, slot, cycle, compact=False):
        if self.state[slot] != STORED:
            raise ModelError(f"shard {self.index}: slot {slot} read while not stored")
        self.state[slot] = REFILLING
        self.stored_slots -= 1
        self.tree_dirty = True
        self.refill_slot = slot
        self.refill_age = 1
        self.refill_entered = 0
        self.refill_words = []
        self.refill_entries = None
        self.refill_size = self.remaining[slot]
        self.refill_pick_cycle = cycle
        # A compaction pick has no tree minimum of its own, and the tree's, which
        # is never later, stands in for its first entry until the words arrive.
        self.refill_first = self.tree_out()[0] if compact else self.first[slot]
        # With no free slot left, a partial stop could leave the sorter above
        # the room that the next refill needs, so the block is taken whole.
        self.refill_whole = (compact or "whole" in self.variants
                             or (self.free_slots < self.whole_below
                                 and "whole_when_full" not in self.faults))

    def stop_refill(self):
        slot = self.refill_slot
        entered = self.refill_entered
        self.state[slot] = STORED
        self.stored_slots += 1
        self.rotation[slot] = (self.rotation[slot] + entered) % BLOCK
        self.remaining[slot] -= entered
        self.first[slot] = deadline_of(self.refill_entries[entered])
        self.tree_dirty = True
        self.stop_held = self.first[slot]
        self.stop_age = 0
        self.refill_slot = None
        self.refill_entries = None

    def read_word(self):
        slot = self.refill_slot
        rotation = self.rotation[slot]
        first_word = rotation // 8
        word = first_word if self.refill_age == 1 else 1 - first_word
        self.refill_words.append((word, list(self.memory[2 * slot + word])))
        if len(self.refill_words) == 2:
            lanes = [None] * BLOCK
            for word, data in self.refill_words:
                lanes[8 * word:8 * word + 8] = data
            self.refill_entries = [lanes[(rotation + k) % BLOCK] for k in range(self.refill_size)]
            if any(entry is None for entry in self.refill_entries):
                raise ModelError(f"shard {self.index}: slot {slot} read back an empty lane")

    # ---- self-checks

    def check_release(self, cycle, key, tile_now):
        deadline = deadline_of(key)
        serial = serial_of(key)
        if serial in self.gone:
            raise ModelError(f"shard {self.index} cycle {cycle}: entry {serial} released twice")
        self.gone.add(serial)
        pending = self.pending
        while pending and pending[0][1] in self.gone:
            heapq.heappop(pending)
        if deadline > tile_now:
            raise ModelError(f"shard {self.index} cycle {cycle}: entry {serial} released "
                             f"before it was due")
        if pending and pending[0][0] < deadline:
            raise ModelError(f"shard {self.index} cycle {cycle}: order error, entry {serial} "
                             f"(deadline {deadline & MASK}) left while entry {pending[0][1]} "
                             f"(deadline {pending[0][0] & MASK}) was pending")

    def check(self, cycle, tile_now):
        resident = self.resident
        n = self.residents
        depth = self.depth

        # resident order and no gaps
        if resident[n:].count(None) != depth - n or None in resident[:n]:
            raise ModelError(f"shard {self.index} cycle {cycle}: order error, empty cell "
                             f"ahead of a resident")
        deadlines = [deadline_of(key) for key in resident[:n]]
        if deadlines != sorted(deadlines):
            raise ModelError(f"shard {self.index} cycle {cycle}: order error, residents "
                             f"out of order")
        for i in range(n - 1):
            if earlier(deadlines[i + 1] & MASK, deadlines[i] & MASK):
                raise ModelError(f"shard {self.index} cycle {cycle}: wrapping compare "
                                 f"disagrees at cell {i}")

        # travelling entries behind the residents ahead of them
        for position, entry in self.travel.items():
            if position > n:
                raise ModelError(f"shard {self.index} cycle {cycle}: travelling entry "
                                 f"beyond the first empty cell")
            if position > 0 and deadline_of(entry) < deadlines[position - 1]:
                raise ModelError(f"shard {self.index} cycle {cycle}: order error, travelling "
                                 f"entry at cell {position} earlier than a resident ahead")

        # counts
        if self.count != n + len(self.travel):
            raise ModelError(f"shard {self.index} cycle {cycle}: entry count {self.count} "
                             f"but {n + len(self.travel)} in the sorter")
        if self.count > depth:
            raise ModelError(f"shard {self.index} cycle {cycle}: sorter holds {self.count}")
        held = self.count
        for slot in range(SLOTS):
            if self.state[slot] == STORED:
                held += self.remaining[slot]
        if self.refill_slot is not None:
            held += self.refill_size - self.refill_entered
        if self.entered - self.released != held:
            raise ModelError(f"shard {self.index} cycle {cycle}: {self.entered - self.released} "
                             f"entries expected, {held} held")

        # deadlock watchdog
        pending = self.pending
        while pending and pending[0][1] in self.gone:
            heapq.heappop(pending)
        due = bool(pending) and pending[0][0] <= tile_now
        if not due:
            self.ready_since = None
        elif self.ready_since is None or self.last_release > self.ready_since:
            self.ready_since = cycle
        elif cycle - self.ready_since > 2000:
            raise ModelError(f"shard {self.index} cycle {cycle}: deadlock, entry "
                             f"{pending[0][1]} due since before cycle {self.ready_since} "
                             f"and nothing released")

    def slot_keys(self, slot):
        if self.spill_lanes is not None and slot == self.spill_slot:
            lanes = self.spill_lanes
        else:
            lanes = self.memory[2 * slot] + self.memory[2 * slot + 1]
        size = self.refill_size if slot == self.refill_slot else self.remaining[slot]
        return [lanes[(self.rotation[slot] + k) % BLOCK] for k in range(size)]

    def serials(self):
        found = [serial_of(key) for key in self.resident if key is not None]
        found += [serial_of(key) for key in self.travel.values()]
        for slot in range(SLOTS):
            if self.state[slot] == STORED:
                found += [serial_of(key) for key in self.slot_keys(slot)]
        if self.refill_slot is not None:
            if self.refill_entries is not None:
                remaining = self.refill_entries[self.refill_entered:]
            else:
                remaining = self.slot_keys(self.refill_slot)
            found += [serial_of(key) for key in remaining]
        found += [serial_of(key) for key in self.insert_skid]
        found += [serial_of(key) for key, _ in self.release_reg]
        return found


class Top:
    def __init__(self, depth, high, low, faults=(), variants=(), start_time=0, stats_from=0,
                 whole_below=1):
        self.depth = depth
        self.shards = [Shard(k, depth, high, low, faults, variants, stats_from, whole_below)
                       for k in range(SHARDS)]
        self.time = (1 << 21) + start_time
        self.tile_time = collections.deque([self.time, self.time])
        self.input_skid = collections.deque()
        self.queues = [collections.deque() for _ in range(SHARDS)]
        self.push = None
        self.ports = [collections.deque() for _ in range(SHARDS)]
        self.serial = 0
        self.accepted = 0
        self.outstanding = {}
        self.out_of_port = 0
        self.cycle = 0
        self.stats_from = stats_from
        self.counted_inserts = 0
        self.window_clamps = 0
        self.interface_order_exceptions = 0
        self.late_releases = 0

    def time_now(self):
        return self.time & MASK

    def insert_ready(self):
        return len(self.input_skid) < SKID_DEPTH

    def make_entry(self, handle, deadline):
        serial = self.serial
        self.serial += 1
        return (serial, handle, deadline & MASK)

    def step(self, insert, release_ready, tick):
        cycle = self.cycle
        tile_now = self.tile_time[0]
        shards = self.shards

        # decide every transfer from registered state
        taken = insert is not None and self.insert_ready()
        moved = None
        if self.input_skid:
            shard = self.input_skid[0][1] & 7
            in_flight = 1 if self.push is not None and self.push[1] & 7 == shard else 0
            if len(self.queues[shard]) + in_flight < QUEUE_DEPTH:
                moved = shard
        to_tile = [k for k in range(SHARDS) if self.queues[k] and shards[k].insert_ready()]
        room = [len(unit.release_reg) < SKID_DEPTH for unit in shards]
        delivered = [k for k in range(SHARDS) if self.ports[k] and release_ready[k]]
        to_port = [k for k in range(SHARDS)
                   if shards[k].release_reg and len(self.ports[k]) < SKID_DEPTH]

        # shard tiles
        for unit in shards:
            unit.step(cycle, tile_now, room[unit.index])
            if unit.just_released is not None:
                self.count_overtaken(unit, deadline_of(unit.just_released))

        # release side
        for shard in delivered:
            key, late = self.ports[shard].popleft()
            self.deliver(shard, key, late)
        for shard in to_port:
            self.ports[shard].append(shards[shard].release_reg.popleft())

        # insert side
        for shard in to_tile:
            serial, handle, absolute = self.queues[shard].popleft()
            shards[shard].insert_skid.append((absolute << SERIAL_BITS) | serial)
        # the push register reaches its queue one cycle after the skid
        if self.push is not None:
            self.queues[self.push[1] & 7].append(self.push)
            self.push = None
        if moved is not None:
            self.push = self.input_skid.popleft()

        # window check against the time base of the next cycle
        if taken:
            serial, handle, deadline = insert
            now_next = self.time + (1 if tick else 0)
            offset = (deadline - now_next) & MASK
            if offset < HALF and offset >= LEAD_WINDOW:
                offset = LEAD_WINDOW - 1
                self.window_clamps += 1
            elif offset >= HALF and offset < (1 << DEADLINE_BITS) - LATE_WINDOW:
                offset = (-LATE_WINDOW) & MASK
                self.window_clamps += 1
            signed = offset - (1 << DEADLINE_BITS) if offset & HALF else offset
            absolute = now_next + signed
            self.input_skid.append((serial, handle, absolute))
            self.outstanding[serial] = (handle, absolute)
            self.accepted += 1
            if cycle >= self.stats_from:
                self.counted_inserts += 1

        # advance the time base, which reaches the tiles two cycles late
        if tick:
            self.time += 1
        self.tile_time.popleft()
        self.tile_time.append(self.time)
        self.cycle += 1
        return taken

    def count_overtaken(self, unit, deadline):
        # An entry still in the steering or the tile skid can be overtaken.
        waiting = [absolute for _, handle, absolute in self.input_skid if handle & 7 == unit.index]
        if self.push is not None and self.push[1] & 7 == unit.index:
            waiting.append(self.push[2])
        waiting += [absolute for _, _, absolute in self.queues[unit.index]]
        waiting += [deadline_of(key) for key in unit.insert_skid]
        if waiting and min(waiting) < deadline:
            self.interface_order_exceptions += 1

    def deliver(self, shard, key, late):
        serial = serial_of(key)
        if serial not in self.outstanding:
            raise ModelError(f"cycle {self.cycle}: entry {serial} left port {shard} "
                             f"but was never taken or already left")
        handle, absolute = self.outstanding.pop(serial)
        if handle & 7 != shard:
            raise ModelError(f"cycle {self.cycle}: entry {serial} left the wrong port")
        if absolute != deadline_of(key):
            raise ModelError(f"cycle {self.cycle}: entry {serial} deadline changed")
        self.out_of_port += 1
        if late:
            self.late_releases += 1

    def check(self):
        tile_now = self.tile_time[0]
        for unit in self.shards:
            unit.check(self.cycle, tile_now)

    def check_conservation(self):
        found = []
        for unit in self.shards:
            found += unit.serials()
        for queue in self.queues:
            found += [serial for serial, _, _ in queue]
        found += [serial for serial, _, _ in self.input_skid]
        if self.push is not None:
            found.append(self.push[0])
        for port in self.ports:
            found += [serial_of(key) for key, _ in port]
        if len(found) != len(set(found)):
            duplicates = [s for s, c in collections.Counter(found).items() if c > 1]
            raise ModelError(f"cycle {self.cycle}: entries held twice: {duplicates[:5]}")
        missing = set(self.outstanding) - set(found)
        extra = set(found) - set(self.outstanding)
        if missing or extra:
            raise ModelError(f"cycle {self.cycle}: lost {sorted(missing)[:5]}, "
                             f"unknown {sorted(extra)[:5]}")

def run(depth, high, low, cycles, seed, workload="peak", window=1024, faults=(), variants=(),
        warmup=None, start_time=0, check_every=1, conserve_every=1024, log=None,
        period=8, preload=0, whole_below=1, far_share=0.0):
    rng = random.Random(seed)
    if warmup is None:
        warmup = min(cycles // 4, 3 * window)
    top = Top(depth, high, low, faults, variants, start_time=start_time, stats_from=warmup,
              whole_below=whole_below)
    ready = [True] * SHARDS
    offered = None
    preloaded = 0
    for cycle in range(cycles):
        # workload
        if offered is None:
            if workload == "peak":
                handle = rng.randrange(1 << 15)
                if far_share and rng.random() < far_share:
                    deadline = top.time_now() + LEAD_WINDOW - 1 - rng.randrange(window)
                else:
                    deadline = top.time_now() + rng.randrange(window)
                offered = top.make_entry(handle, deadline)
            elif workload == "tail":
                if preloaded < preload or cycle % period == 0:
                    handle = rng.randrange(1 << 12) << 3
                    deadline = top.time_now() + window + rng.randrange(window)
                    offered = top.make_entry(handle, deadline)
                    preloaded += 1
            elif workload == "random":
                if rng.random() < 0.7:
                    handle = rng.randrange(1 << 15)
                    pick = rng.random()
                    if pick < 0.8:
                        offset = rng.randrange(window)
                    elif pick < 0.9:
                        offset = -rng.randrange(1, 65)
                    elif pick < 0.95:
                        offset = 0
                    else:
                        offset = QUARTER + rng.randrange(QUARTER)
                    offered = top.make_entry(handle, top.time_now() + offset)
            else:
                raise ValueError(workload)

        # release ports and time base
        tick = True
        if workload == "random":
            ready = [rng.random() < 0.85 for _ in range(SHARDS)]
            tick = rng.random() < 0.9
        if top.step(offered, ready, tick):
            offered = None
        if check_every and cycle % check_every == 0:
            top.check()
        if conserve_every and cycle % conserve_every == 0:
            top.check_conservation()
        if log is not None and cycle % 10000 == 0 and cycle:
            log(f"  cycle {cycle}: {top.accepted} inserts, {top.out_of_port} released")
    top.check_conservation()
    return top


def summary(top, cycles):
    counted = cycles - top.stats_from
    result = {"inserts_per_kcycle": 1000.0 * top.counted_inserts / counted}
    total = collections.Counter()
    active = [unit for unit in top.shards if unit.entered]
    for unit in active:
        total.update(unit.stats)
    result["active_shards"] = len(active)
    result["longest_spill_wait"] = max(unit.longest_wait for unit in top.shards)
    result["longest_refill_latency"] = max(unit.longest_latency for unit in top.shards)
    shard_cycles = total["cycles"] or 1
    per_k = 1000.0 / shard_cycles
    for name in ("spills", "refills", "refill_pause", "spill_wait", "insert_pause",
                 "insert_pause_blocking", "releases", "sorter_inserts",
                 "refill_blocked", "refill_blocked_room", "head_blocked",
                 "capacity_blocked", "closed", "whole_refills", "partial_stops", "withdrawn", "compactions"):
        result[name + "_per_kcycle"] = total[name] * per_k
    refills = total["refills"] or 1
    result["refills_per_16_releases"] = 16.0 * total["refills"] / (total["releases"] or 1)
    result["merged_per_refill"] = total["merged"] / refills
    result["used_slots_mean"] = total["used_slots"] / shard_cycles
    result["sorter_mean"] = total["count"] / shard_cycles
    result["stored_mean"] = total["stored"] / shard_cycles
    result["occupancy_mean"] = total["occupancy"] / shard_cycles
    result["window_clamps"] = top.window_clamps
    result["late_releases"] = top.late_releases
    result["overtaken_before_sorter"] = top.interface_order_exceptions
    return result


def main():
    parser = argparse.ArgumentParser(description="Elbaite-TQ cycle-level model")
    parser.add_argument("--workload", default="peak", choices=("peak", "tail", "random"))
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--depth", type=int, default=48)
    parser.add_argument("--high", type=int, default=32)
    parser.add_argument("--low", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=1024)
    parser.add_argument("--warmup", type=int, default=None)
    parser.add_argument("--start-time", type=int, default=0)
    parser.add_argument("--period", type=int, default=8)
    parser.add_argument("--preload", type=int, default=0)
    parser.add_argument("--fault", action="append", default=[], choices=FAULTS)
    parser.add_argument("--variant", action="append", default=[], choices=VARIANTS)
    parser.add_argument("--check-every", type=int, default=1)
    parser.add_argument("--whole-below", type=int, default=1)
    parser.add_argument("--far-share", type=float, default=0.0)
    parser.add_argument("--pick-gap", type=int, default=PICK_GAP)
    parser.add_argument("--compact-size", type=int, default=COMPACT_SIZE)
    args = parser.parse_args()

    globals()["PICK_GAP"] = args.pick_gap
    globals()["COMPACT_SIZE"] = args.compact_size
    high, low = clamp_marks(args.high, args.low, args.depth)
    print(f"model: workload {args.workload}, depth {args.depth}, high {high}, low {low}, "
          f"{args.cycles} cycles, seed {args.seed}", flush=True)
    try:
        top = run(args.depth, args.high, args.low, args.cycles, args.seed, args.workload,
                  args.window, tuple(args.fault), tuple(args.variant), args.warmup,
                  args.start_time, args.check_every,
                  log=lambda text: print(text, flush=True), period=args.period,
                  preload=args.preload, whole_below=args.whole_below,
                  far_share=args.far_share)
    except ModelError as error:
        print(f"ERROR {error}", flush=True)
        return 1
    result = summary(top, args.cycles)
    print(f"FIGURE inserts_per_kcycle {result['inserts_per_kcycle']:.1f}")
    for name, value in result.items():
        if name != "inserts_per_kcycle":
            print(f"  {name} {value:.2f}" if isinstance(value, float) else f"  {name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
