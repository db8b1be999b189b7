-- Elbaite-TQ shard pipeline

const
  DEPTH : 6;
  BLOCK : 2;
  SLOTS : 2;
  VALUES : 2;
  EMPTY : VALUES;
  TREE_LAG : 2;
  REFILL_LATENCY : 5;
  LOW : 1;
  CAPACITY : DEPTH - BLOCK + SLOTS * BLOCK;
  COMPACT_SIZE : BLOCK / 2;

  -- A pick blocks the insert path, and REFILL_LATENCY - 2 inserts can enter
  -- before the first entry, which must still find a free cell.
  PARTIAL_PICK : DEPTH - REFILL_LATENCY + 1;

  -- faults, switched on one at a time
  FAULT_TAIL_ZONE : false;
  FAULT_RELOCATION : false;
  FAULT_RELOCATE_COLLIDE : false;
  FAULT_HELD_ENTRY : false;
  FAULT_LIVE_STATE : false;
  FAULT_CAPACITY : false;
  FAULT_ENTRY0 : false;
  FAULT_UNMERGED : false;
  FAULT_SPILL_FIRST : false;
  FAULT_COPY_AFTER_PICK : false;
  FAULT_STOP_HELD : false;
  FAULT_WHOLE_WHEN_FULL : false;
  FAULT_ROOM : false;
  FAULT_FIRST_PRIORITY : false;
  FAULT_STOP_ROTATION : false;
  FAULT_STOP_IN_COPY : false;

type
  entry_t : 0..VALUES;
  deadline_t : 0..VALUES - 1;
  cell_t : 0..DEPTH - 1;
  fill_t : 0..DEPTH;
  slot_t : 0..SLOTS - 1;
  lane_t : 0..BLOCK - 1;
  size_t : 1..BLOCK;
  state_t : enum { FREE, STORED, REFILLING };
  tally_t : 0..CAPACITY;

  tree_t : record
    valid : boolean;
    deadline : deadline_t;
    slot : slot_t;
  end;

var
  resident : array [cell_t] of entry_t;
  travel : array [cell_t] of entry_t;

  slot_state : array [slot_t] of state_t;
  slot_first : array [slot_t] of deadline_t;
  slot_rotation : array [slot_t] of lane_t;
  slot_size : array [slot_t] of size_t;
  slot_data : array [slot_t] of array [lane_t] of deadline_t;

  -- lanes whose entry is still in the slot, kept only for the checks
  slot_live : array [slot_t] of array [lane_t] of boolean;

  tree_pipe : array [1..TREE_LAG] of tree_t;

  held_valid : boolean;
  held_deadline : deadline_t;
  held_age : 0..TREE_LAG;

  stop_valid : boolean;
  stop_deadline : deadline_t;
  stop_age : 0..TREE_LAG;

  spill_busy : 0..2;

  refill_running : boolean;
  refill_whole : boolean;
  refill_slot : slot_t;
  refill_age : 1..REFILL_LATENCY;
  refill_entered : 0..BLOCK - 1;

  -- release condition 6 before the first entry, the tree minimum for a
  -- compaction
  refill_first : deadline_t;

  -- R[n - BLOCK] of the previous cycle, defined only while a partial refill
  -- can read it
  keep_line : entry_t;

  high_mark : LOW + BLOCK..DEPTH - 1;
  stopped : boolean;

  -- entries that entered T[0] and have not left, by deadline
  pending : array [deadline_t] of tally_t;

-- derived signals

function sorter_count() : 0..2 * DEPTH;
var s : 0..2 * DEPTH;
begin
  s := 0;
  for i : cell_t do
    if resident[i] != EMPTY then s := s + 1; end;
    if travel[i] != EMPTY then s := s + 1; end;
  end;
  return s;
end;

function free_slots() : 0..SLOTS;
var f : 0..SLOTS;
begin
  f := 0;
  for s : slot_t do
    if slot_state[s] = FREE then f := f + 1; end;
  end;
  return f;
end;

function earlier(a : entry_t; b : entry_t) : boolean;
begin
  return a < b;
end;

function in_tail_zone(j : cell_t; n : fill_t) : boolean;
begin
  if FAULT_TAIL_ZONE then
    return j >= n - BLOCK & j < n;
  end;
  return j >= n - BLOCK & j <= n;
end;

-- A plain spill needs a clear tail zone. For a spill-first every travelling
-- entry of the zone must be able to move to T[j - BLOCK].
function tail_ready(n : fill_t; moving : boolean) : boolean;
begin
  for j : cell_t do
    if in_tail_zone(j, n) & travel[j] != EMPTY then
      if !moving | j < BLOCK + 1 then
        return false;
      end;
      if !FAULT_RELOCATE_COLLIDE & travel[j - BLOCK - 1] != EMPTY then
        return false;
      end;
    end;
  end;
  return true;
end;

function next_lane() : lane_t;
begin
  return (slot_rotation[refill_slot] + refill_entered) % BLOCK;
end;

function next_unmerged() : deadline_t;
begin
  return slot_data[refill_slot][next_lane()];
end;

function unmerged_bound() : deadline_t;
begin
  if refill_entered = 0 then
    return refill_first;
  end;
  return next_unmerged();
end;

function live_minimum() : tree_t;
var best : tree_t;
begin
  best.valid := false;
  undefine best.deadline;
  undefine best.slot;
  for s : slot_t do
    if slot_state[s] = STORED then
      if !best.valid then
        best.valid := true;
        best.deadline := slot_first[s];
        best.slot := s;
      elsif slot_first[s] < best.deadline then
        best.deadline := slot_first[s];
        best.slot := s;
      end;
    end;
  end;
  return best;
end;

-- entries held in the sorter and in the live lanes of the slots
function conserved() : boolean;
var
  tally : array [entry_t] of 0..2 * DEPTH + SLOTS * BLOCK;
  e : entry_t;
begin
  for v : entry_t do
    tally[v] := 0;
  end;
  for i : cell_t do
    e := resident[i];
    tally[e] := tally[e] + 1;
    e := travel[i];
    tally[e] := tally[e] + 1;
  end;
  for s : slot_t do
    if slot_state[s] != FREE then
      for j : lane_t do
        if slot_live[s][j] then
          e := slot_data[s][j];
          tally[e] := tally[e] + 1;
        end;
      end;
    end;
  end;
  for v : deadline_t do
    if tally[v] != pending[v] then
      return false;
    end;
  end;
  return true;
end;

-- size, rotation and first deadline name exactly the live lanes
function described(s : slot_t) : boolean;
var
  from : 0..BLOCK - 1;
  offset : 0..BLOCK - 1;
begin
  if slot_state[s] = FREE then
    return true;
  end;
  from := 0;
  if slot_state[s] = REFILLING then
    from := refill_entered;
  end;
  for j : lane_t do
    offset := (j + BLOCK - slot_rotation[s]) % BLOCK;
    if slot_live[s][j] != (offset >= from & offset < slot_size[s]) then
      return false;
    end;
  end;
  return slot_state[s] != STORED | slot_first[s] = slot_data[s][slot_rotation[s]];
end;

-- one clock cycle

procedure clock(insert : entry_t; room : boolean);
var
  head : entry_t;
  n : fill_t;
  count : 0..2 * DEPTH;
  free : 0..SLOTS;
  tree : tree_t;
  partial, refill_due, spill_first, spill_due, copy, release, pick, compact : boolean;
  moving, merging, wanted, stop : boolean;
  room_limit, merge_room : fill_t;
  load : entry_t;
  reserved : 0..BLOCK;
  next_keep : entry_t;
  next_resident : array [cell_t] of entry_t;
  next_travel : array [cell_t] of entry_t;
  keep, pass : entry_t;
  slot, target : slot_t;
  lane : lane_t;
  minimum : tree_t;
  stage : 1..TREE_LAG;
begin
  undefine slot;

  -- spill writes and refill reads share the SRAM port
  if spill_busy > 0 & refill_running & refill_age <= 2 then
    error "SRAM port: spill write meets refill read";
  end;

  head := resident[0];
  n := 0;
  count := 0;
  for i : cell_t do
    if resident[i] != EMPTY then n := n + 1; end;
    if travel[i] != EMPTY then count := count + 1; end;
  end;
  count := count + n;
  free := free_slots();
  tree := tree_pipe[TREE_LAG];
  next_keep := EMPTY;
  if n >= BLOCK then
    next_keep := resident[n - BLOCK];
  end;

  -- whole or partial, and the room a pick needs
  partial := free >= 1 | FAULT_WHOLE_WHEN_FULL;
  if partial then
    room_limit := PARTIAL_PICK;
  else
    room_limit := DEPTH - BLOCK;
  end;

  -- refill due
  refill_due := tree.valid & (head = EMPTY | earlier(tree.deadline, head) | count < LOW);

  -- spill due, spill first
  spill_first := refill_due & !refill_running & count > room_limit & !FAULT_SPILL_FIRST;
  spill_due := (count > high_mark & free >= 1) | spill_first;
  if spill_first & free = 0 then
    error "spill first with no free slot";
  end;

  -- copy decision
  moving := spill_first & !FAULT_RELOCATION;
  copy := spill_due & n >= BLOCK & spill_busy = 0 & !held_valid & tail_ready(n, moving);
  if refill_running & refill_age = 1 & !FAULT_COPY_AFTER_PICK then
    copy := false;
  end;

  -- release decision
  release := head != EMPTY & !copy & room;
  if release & !FAULT_ENTRY0 & travel[0] != EMPTY & earlier(travel[0], head) then
    release := false;
  end;
  if release & tree.valid & earlier(tree.deadline, head) then release := false; end;
  if release & held_valid & !FAULT_HELD_ENTRY & earlier(held_deadline, head) then
    release := false;
  end;
  if release & stop_valid & !FAULT_STOP_HELD & earlier(stop_deadline, head) then
    release := false;
  end;
  if release & !FAULT_UNMERGED & refill_running & earlier(unmerged_bound(), head) then
    release := false;
  end;
  if release & !FAULT_FIRST_PRIORITY & refill_running & refill_entered = 0
     & refill_age >= REFILL_LATENCY - 1 then
    release := false;
  end;

  -- refill pick
  pick := false;
  if refill_due & !refill_running & spill_busy = 0 & !copy & count <= room_limit then
    if slot_state[tree.slot] = STORED | FAULT_LIVE_STATE then
      pick := true;
      slot := tree.slot;
    end;
  end;

  -- compaction of the lowest small block
  compact := false;
  if !refill_due & !refill_running & spill_busy = 0 & !copy & free <= 1
     & count <= DEPTH - BLOCK & tree.valid & !held_valid & !stop_valid then
    for s : slot_t do
      if !compact & slot_state[s] = STORED & slot_size[s] <= COMPACT_SIZE then
        compact := true;
        slot := s;
      end;
    end;
    pick := compact;
  end;

  -- merge or stop
  merging := refill_running & refill_age >= REFILL_LATENCY - 1;
  stop := false;
  if merging & !release & !refill_whole then
    wanted := refill_entered = 0 | keep_line = EMPTY | earlier(next_unmerged(), keep_line);
    if free >= 1 | FAULT_ROOM then
      merge_room := DEPTH;
    else
      merge_room := DEPTH - BLOCK;
    end;
    if count >= merge_room | !wanted then
      stop := !copy | FAULT_STOP_IN_COPY;
      merging := false;
    end;
  end;

  -- insert path
  load := EMPTY;
  if !release then
    if merging then
      load := next_unmerged();
    elsif insert != EMPTY & !spill_first & !pick then
      reserved := 0;
      if !FAULT_CAPACITY & refill_running & refill_whole then
        reserved := slot_size[refill_slot] - refill_entered;
      end;
      if count + reserved < DEPTH - BLOCK | (free >= 1 & count + reserved < DEPTH) then
        load := insert;
        pending[insert] := pending[insert] + 1;
      end;
    end;
  end;

  -- release order check
  if release then
    for v : deadline_t do
      if v < head & pending[v] > 0 then
        error "order: head left while an earlier entry was pending";
      end;
    end;
    pending[head] := pending[head] - 1;
  end;

  -- sorter cells
  for i : cell_t do
    next_resident[i] := resident[i];
    next_travel[i] := EMPTY;
  end;
  for i : cell_t do
    if earlier(travel[i], resident[i]) then
      keep := travel[i];
      pass := resident[i];
    else
      keep := resident[i];
      pass := travel[i];
    end;
    if release then
      if i > 0 then
        next_resident[i - 1] := keep;
        next_travel[i] := pass;
      end;
    elsif copy & moving & in_tail_zone(i, n) & travel[i] != EMPTY then
      -- Move the entry ahead of the copied block. Left in place, it would
      -- settle behind the cleared cells.
      next_travel[i - BLOCK] := travel[i];
    else
      next_resident[i] := keep;
      if i < DEPTH - 1 then
        next_travel[i + 1] := pass;
      elsif pass != EMPTY then
        error "sorter overflow: entry passed out of the last cell";
      end;
    end;
  end;
  if release then
    next_resident[DEPTH - 1] := EMPTY;
    next_travel[0] := travel[0];
  else
    next_travel[0] := load;
  end;

  -- tree pipeline sees the registered slot states
  minimum := live_minimum();
  stage := TREE_LAG;
  while stage > 1 do
    tree_pipe[stage] := tree_pipe[stage - 1];
    stage := stage - 1;
  end;
  tree_pipe[1] := minimum;

  -- spill copy
  if copy & stop then
    error "slot table: copy and stop in one cycle";
  end;
  if copy then
    target := 0;
    while slot_state[target] != FREE do target := target + 1; end;
    for i : cell_t do
      if i >= n - BLOCK & i < n then
        slot_data[target][i % BLOCK] := resident[i];
        slot_live[target][i % BLOCK] := true;
        next_resident[i] := EMPTY;
      end;
    end;
    slot_state[target] := STORED;
    slot_first[target] := resident[n - BLOCK];
    slot_rotation[target] := n % BLOCK;
    slot_size[target] := BLOCK;
    held_valid := true;
    held_deadline := resident[n - BLOCK];
    held_age := 0;
    spill_busy := 2;
  else
    if spill_busy > 0 then spill_busy := spill_busy - 1; end;
    if held_valid then
      held_age := held_age + 1;
      if held_age = TREE_LAG then
        held_valid := false;
        undefine held_deadline;
        undefine held_age;
      end;
    end;
  end;

  -- age the stopped block's first entry
  if stop_valid then
    stop_age := stop_age + 1;
    if stop_age = TREE_LAG then
      stop_valid := false;
      undefine stop_deadline;
      undefine stop_age;
    end;
  end;

  -- refill progress
  if refill_running then
    if merging & load != EMPTY then
      slot_live[refill_slot][next_lane()] := false;
      if refill_entered = slot_size[refill_slot] - 1 then
        slot_state[refill_slot] := FREE;
        undefine slot_first[refill_slot];
        undefine slot_rotation[refill_slot];
        undefine slot_size[refill_slot];
        undefine slot_data[refill_slot];
        undefine slot_live[refill_slot];
        refill_running := false;
        undefine refill_whole;
        undefine refill_slot;
        undefine refill_age;
        undefine refill_entered;
      else
        refill_entered := refill_entered + 1;
      end;
    elsif stop then
      if refill_entered = 0 then
        error "partial refill stopped before its first entry";
      end;
      lane := next_lane();
      slot_state[refill_slot] := STORED;
      slot_first[refill_slot] := slot_data[refill_slot][lane];
      slot_size[refill_slot] := slot_size[refill_slot] - refill_entered;
      if !FAULT_STOP_ROTATION then
        slot_rotation[refill_slot] := lane;
      end;
      stop_valid := true;
      stop_deadline := slot_data[refill_slot][lane];
      stop_age := 0;
      refill_running := false;
      undefine refill_whole;
      undefine refill_slot;
      undefine refill_age;
      undefine refill_entered;
    end;
    if !refill_running | refill_entered > 0 then
      undefine refill_first;
    end;
    if refill_running & refill_age < REFILL_LATENCY then
      refill_age := refill_age + 1;
    end;
  end;
  if pick then
    if slot_state[slot] != STORED then
      error "refill: slot read while not stored";
    end;
    slot_state[slot] := REFILLING;
    refill_running := true;
    refill_whole := !partial | compact;
    refill_slot := slot;
    refill_age := 1;
    refill_entered := 0;
    if compact then
      refill_first := tree.deadline;
    else
      refill_first := slot_first[slot];
    end;
  end;

  -- register the keep line only while a partial refill can compare with it
  if refill_running & !refill_whole & refill_entered > 0 then
    keep_line := next_keep;
  else
    undefine keep_line;
  end;

  resident := next_resident;
  travel := next_travel;
end;

-- environment: any insert or none, release register room

-- The time base is left out, because room withheld in any cycle already
-- covers a head that is not yet due.

ruleset insert : entry_t do
  ruleset room : boolean do
    rule "cycle"
      (insert = EMPTY | !stopped) & (room | resident[0] != EMPTY)
    ==>
    begin
      clock(insert, room);
    end;
  end;
end;

-- inserts may stop for good at any time, and the shard must then drain
rule "stop inserts"
  !stopped
==>
begin
  stopped := true;
end;

ruleset high : LOW + BLOCK..DEPTH - 1 do
startstate "reset"
begin
  high_mark := high;
  stopped := false;
  for i : cell_t do
    resident[i] := EMPTY;
    travel[i] := EMPTY;
  end;
  for s : slot_t do
    slot_state[s] := FREE;
    undefine slot_first[s];
    undefine slot_rotation[s];
    undefine slot_size[s];
    undefine slot_data[s];
    undefine slot_live[s];
  end;
  for k : 1..TREE_LAG do
    tree_pipe[k].valid := false;
    undefine tree_pipe[k].deadline;
    undefine tree_pipe[k].slot;
  end;
  held_valid := false;
  undefine held_deadline;
  undefine held_age;
  stop_valid := false;
  undefine stop_deadline;
  undefine stop_age;
  spill_busy := 0;
  refill_running := false;
  undefine refill_whole;
  undefine refill_slot;
  undefine refill_age;
  undefine refill_entered;
  undefine refill_first;
  undefine keep_line;
  for v : deadline_t do
    pending[v] := 0;
  end;
end;
end;

-- checks

invariant "resident order"
  forall i : 0..DEPTH - 2 do
    resident[i] <= resident[i + 1]
  end;

-- EMPTY sorts last, so this also keeps every travelling entry within the
-- first empty cell
invariant "travelling entries behind the residents ahead of them"
  forall i : 1..DEPTH - 1 do
    travel[i] = EMPTY | resident[i - 1] <= travel[i]
  end;

invariant "no loss or duplication"
  conserved();

invariant "slot size and rotation name the entries left in the slot"
  forall s : slot_t do
    described(s)
  end;

invariant "sorter holds at most DEPTH entries"
  sorter_count() <= DEPTH;

-- A spill-first needs a free slot, and only a whole refill may take the
-- sorter past DEPTH - BLOCK without one.
invariant "free slot above DEPTH - BLOCK"
  sorter_count() <= DEPTH - BLOCK | free_slots() >= 1 | (refill_running & refill_whole);

invariant "first refill entry at the fixed latency"
  !refill_running | refill_entered > 0 | refill_age < REFILL_LATENCY;

liveness "every entry can drain once inserts stop"
  !stopped | forall v : deadline_t do pending[v] = 0 end;
