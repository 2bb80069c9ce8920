-- SIZES
const
  DIE_COUNT: 2;
  SECTOR_COUNT: 3;                -- sectors per die, all of one page
  SLOT_COUNT: 4;
  TAG_COUNT: 4;
  -- Each run is cut to these counts to stay under five minutes. Demand reads
  -- are not counted, since a miss must always be able to get its read.
  REQUEST_BUDGET: 4;              -- host requests in one run
  PREFETCH_BUDGET: 1;             -- prefetch reads in one run

  -- The port is held while this many slots are locked. Two more requests can
  -- still be in the port register and the lookup, so LOCK_THRESHOLD + 2
  -- locks and the filling slot use up SLOT_COUNT, as 10 + 2 + 1 of 16 do.
  LOCK_THRESHOLD: 1;

  -- Setting this false restores the rule that a fill never waits for a
  -- victim, which replays break because they bypass the port hold.
  FILL_WAITS_FOR_VICTIM: true;

-- TYPES
type
  Die: scalarset(DIE_COUNT);
  Sector: scalarset(SECTOR_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Count: 0..TAG_COUNT;
  Mask: array [Sector] of boolean;

  SlotState: enum {FREE, FILLING, VALID};
  Beat: enum {FIRST_BEAT, LAST_BEAT};

  BufferSlot: record
    state: SlotState;
    die: Die;
    sector: Sector;
    lock: Count;
  end;

  InFlight: record
    valid: boolean;
    demand: boolean;
    waiter: boolean;
    cancelling: boolean;          -- CANCEL outstanding
    final: boolean;
    failed: boolean;              -- final status ERROR
    requested: Mask;
    allocated: Mask;
    filled: Mask;
    final_mask: Mask;
  end;

  Request: record
    valid: boolean;
    die: Die;
    sector: Sector;
  end;

  QueuedHit: record
    slot: Slot;
    die: Die;
    sector: Sector;
  end;

  -- A sector fills in two beats. The beats between them and the bank
  -- conflicts only add stall cycles, which fill_advance already gives.
  FillRegister: record
    valid: boolean;
    die: Die;                     -- fill_tid
    sector: Sector;
    beat: Beat;
    slot: Slot;                   -- from the first beat
  end;

-- STATE
-- Pending entries are counted per sector address rather than kept per host
-- tag, because no check depends on the tag. The hit queue keeps its order.
var
  slots: array [Slot] of BufferSlot;
  inflight: array [Die] of InFlight;
  waiting: array [Die] of array [Sector] of Count;
  replaying: array [Die] of array [Sector] of Count;
  demanded: array [Die] of Mask;  -- demand entries not yet read
  hit_queue: array [0..TAG_COUNT-1] of QueuedHit;
  hit_count: Count;
  accepted: Request;              -- handshake in this cycle
  port: Request;                  -- request port register
  ready: boolean;                 -- host_req_ready flop
  fill: FillRegister;
  cancel_input: array [Die] of boolean;
  input_taken: boolean;           -- one environment input per cycle
  requests_left: 0..REQUEST_BUDGET;
  prefetches_left: 0..PREFETCH_BUDGET;
  lookup: Request;                -- set only while a clock edge is computed
  finished: boolean;

-- MASKS
function EmptyMask(): Mask;
var
  mask: Mask;
begin
  for s: Sector do
    mask[s] := false;
  end;
  return mask;
end;

function Within(inner: Mask; outer: Mask): boolean;
begin
  return forall s: Sector do inner[s] -> outer[s] end;
end;

-- QUERIES
function Buffered(d: Die; s: Sector): boolean;
begin
  return exists i: Slot do
    slots[i].state != FREE & slots[i].die = d & slots[i].sector = s
  end;
end;

function Missing(d: Die; s: Sector): boolean;
begin
  return !Buffered(d, s) & !(fill.valid & fill.die = d & fill.sector = s);
end;

function ReplayWaiting(): boolean;
begin
  return exists d: Die do exists s: Sector do replaying[d][s] > 0 end end;
end;

function TagsInUse(): 0..2 * TAG_COUNT;
var
  count: 0..2 * TAG_COUNT;
begin
  count := hit_count;
  if accepted.valid then
    count := count + 1;
  end;
  if port.valid then
    count := count + 1;
  end;
  for d: Die do
    for s: Sector do
      count := count + waiting[d][s] + replaying[d][s];
    end;
  end;
  return count;
end;

function LockedSlots(): 0..SLOT_COUNT;
var
  count: 0..SLOT_COUNT;
begin
  count := 0;
  for i: Slot do
    if slots[i].lock > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function QueuedOn(i: Slot): 0..TAG_COUNT;
var
  count: 0..TAG_COUNT;
begin
  count := 0;
  for k := 0 to TAG_COUNT - 1 do
    if k < hit_count then
      if hit_queue[k].slot = i then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A slot that this cycle's lookup hits is locked from that same cycle, so the
-- victim select must see the hit before it is registered. Deadlines are left
-- out, so any unlocked complete sector may be the victim.
function Victim(i: Slot; request: Request): boolean;
begin
  if exists j: Slot do slots[j].state = FREE end then
    return slots[i].state = FREE;
  else
    return slots[i].state = VALID & slots[i].lock = 0
         & !(request.valid & slots[i].die = request.die & slots[i].sector = request.sector);
  end;
end;

function Replay(d: Die; s: Sector): Request;
var
  request: Request;
begin
  request.valid := true;
  request.die := d;
  request.sector := s;
  return request;
end;

function FillMayAdvance(request: Request): boolean;
begin
  return fill.valid
       & (fill.beat = LAST_BEAT
          | (!FILL_WAITS_FOR_VICTIM & !exists i: Slot do Victim(i, request) end));
end;

-- QUEUES
procedure PushHit(i: Slot; d: Die; s: Sector);
begin
  hit_queue[hit_count].slot := i;
  hit_queue[hit_count].die := d;
  hit_queue[hit_count].sector := s;
  hit_count := hit_count + 1;
end;

procedure PopHit();
begin
  for k := 0 to TAG_COUNT - 1 do
    if k + 1 < hit_count then
      hit_queue[k] := hit_queue[k + 1];
    end;
  end;
  undefine hit_queue[hit_count - 1];
  hit_count := hit_count - 1;
end;

-- ENVIRONMENT
-- A request is presented only in a cycle where host_req_ready is high, which
-- covers every request that waited for ready.
ruleset d: Die; s: Sector do
  rule "host request accepted"
    !input_taken & ready & !accepted.valid & requests_left > 0 & TagsInUse() < TAG_COUNT
  ==>
  begin
    input_taken := true;
    requests_left := requests_left - 1;
    accepted.valid := true;
    accepted.die := d;
    accepted.sector := s;
  end;
end;

procedure StartRead(d: Die; mask: Mask; demand: boolean);
begin
  input_taken := true;
  inflight[d].valid := true;
  inflight[d].demand := demand;
  inflight[d].waiter := false;
  inflight[d].cancelling := false;
  inflight[d].final := false;
  inflight[d].requested := mask;
  inflight[d].allocated := EmptyMask();
  inflight[d].filled := EmptyMask();
end;

-- A prefetch asks only for a sector that holds no slot, as the hint path
-- checks, and a hint for a demanded sector merges into the demand entry.
ruleset d: Die; s: Sector do
  rule "prefetch read issued"
    !input_taken & prefetches_left > 0 & !inflight[d].valid & Missing(d, s) & !demanded[d][s]
  ==>
  var
    mask: Mask;
  begin
    prefetches_left := prefetches_left - 1;
    mask := EmptyMask();
    mask[s] := true;
    StartRead(d, mask, false);
  end;
end;

ruleset d: Die do
  rule "demand read issued"
    !input_taken
    & !inflight[d].valid
    & exists s: Sector do demanded[d][s] end
  ==>
  begin
    assert forall s: Sector do demanded[d][s] -> Missing(d, s) end "demand read of a buffered sector";
    StartRead(d, demanded[d], true);
    demanded[d] := EmptyMask();
  end;

  -- The CANCEL is decided on the registered waiter flag, so it can meet a
  -- lookup that attaches a waiter in the same cycle.
  rule "CANCEL sent"
    !input_taken
    & inflight[d].valid
    & !inflight[d].demand
    & !inflight[d].waiter
    & !inflight[d].cancelling
    & !inflight[d].final
    & !cancel_input[d]
  ==>
  begin
    input_taken := true;
    cancel_input[d] := true;
  end;
end;

ruleset d: Die; s: Sector do
  rule "decoder starts sector"
    !input_taken & !fill.valid & inflight[d].valid
    & inflight[d].requested[s] & !inflight[d].allocated[s]
    & (inflight[d].final -> inflight[d].final_mask[s])
  ==>
  begin
    input_taken := true;
    fill.valid := true;
    fill.die := d;
    fill.sector := s;
    fill.beat := FIRST_BEAT;
  end;
end;

-- The final mask lists every requested sector, or only those that have
-- started to fill. An ERROR that lists every sector fails no request, so it
-- is left to DONE.
ruleset d: Die; failed: boolean; all_sectors: boolean do
  rule "final completion"
    !input_taken
    & inflight[d].valid
    & !inflight[d].final
    & !(failed & all_sectors)
    & (!all_sectors -> exists s: Sector do
                         inflight[d].requested[s] & !inflight[d].allocated[s]
                         & !(fill.valid & fill.die = d & fill.sector = s)
                       end)
  ==>
  begin
    input_taken := true;
    inflight[d].final := true;
    inflight[d].failed := failed;
    for s: Sector do
      inflight[d].final_mask[s] := inflight[d].requested[s]
        & (all_sectors | inflight[d].allocated[s] | (fill.valid & fill.die = d & fill.sector = s));
    end;
    cancel_input[d] := false;
  end;
end;

-- CLOCK EDGE
procedure Cycle(response_ready: boolean; fill_advance: boolean; allocate: boolean);
var
  was_slots: array [Slot] of BufferSlot;
  was_inflight: array [Die] of InFlight;
  locked: 0..SLOT_COUNT;
  hit: boolean;
  hit_slot: Slot;
  i: Slot;
begin
  was_slots := slots;
  was_inflight := inflight;
  locked := LockedSlots();

  -- bank reads, last use of the lock
  -- The response buffer is left out. A line leaves in any cycle with room on
  -- the response side, which covers every stall of host_rsp_ready.
  if response_ready then
    i := hit_queue[0].slot;
    assert slots[i].state = VALID & slots[i].die = hit_queue[0].die & slots[i].sector = hit_queue[0].sector
      "hit reads another sector";
    slots[i].lock := slots[i].lock - 1;
    PopHit();
  end;

  -- lookup
  if port.valid then
    undefine port;
    port.valid := false;
  elsif lookup.valid then
    replaying[lookup.die][lookup.sector] := replaying[lookup.die][lookup.sector] - 1;
  end;

  if lookup.valid then
    alias d: lookup.die; s: lookup.sector do
      hit := false;
      for j: Slot do
        if was_slots[j].state = VALID & was_slots[j].die = d & was_slots[j].sector = s then
          hit := true;
          hit_slot := j;
        end;
      end;

      if hit then
        slots[hit_slot].lock := slots[hit_slot].lock + 1;
        PushHit(hit_slot, d, s);
      elsif was_inflight[d].valid & was_inflight[d].requested[s] & !was_inflight[d].cancelling then
        waiting[d][s] := waiting[d][s] + 1;
        inflight[d].waiter := true;
      else
        -- A miss on a sector that a cancelled read still lists merges into
        -- that read. Any other miss leaves a demand entry.
        waiting[d][s] := waiting[d][s] + 1;
        if !(was_inflight[d].valid & was_inflight[d].requested[s]) then
          demanded[d][s] := true;
        end;
      end;
    end;
  end;

  -- retire and replay
  -- A request that starts to wait on a die in its retire cycle replays with it.
  for d: Die do
    alias f: was_inflight[d] do
      if f.valid & f.final & Within(f.final_mask, f.filled) then
        for s: Sector do
          if !(f.failed & f.requested[s] & !f.final_mask[s]) then
            replaying[d][s] := replaying[d][s] + waiting[d][s];
          end;
          waiting[d][s] := 0;
        end;
        undefine inflight[d];
        inflight[d].valid := false;
      end;
    end;
  end;

  -- fill
  if allocate then
    alias victim: slots[fill.slot] do
      assert victim.lock = 0 "fill lands in a locked slot";
      victim.state := FILLING;
      victim.die := fill.die;
      victim.sector := fill.sector;
    end;
    inflight[fill.die].allocated[fill.sector] := true;
    fill.beat := LAST_BEAT;
  elsif fill_advance then
    if fill.beat = FIRST_BEAT then
      assert FILL_WAITS_FOR_VICTIM "fill found no victim";
    else
      slots[fill.slot].state := VALID;
      inflight[fill.die].filled[fill.sector] := true;
      undefine fill;
      fill.valid := false;
    end;
  end;

  -- CANCEL sent
  for d: Die do
    if cancel_input[d] then
      inflight[d].cancelling := true;
      cancel_input[d] := false;
    end;
  end;

  -- request port
  if accepted.valid then
    port := accepted;
    undefine accepted;
    accepted.valid := false;
  end;
  -- The lock count from the start of the edge is what leaves two requests
  -- in flight behind a full count.
  ready := !ReplayWaiting() & locked < LOCK_THRESHOLD;
  input_taken := false;
  undefine lookup;
end;

-- The four clock rules differ only in the free choices of the edge: which
-- replay the lookup takes when the port register is empty, and which victim
-- a first fill beat takes. fill_advance is a beat accepted on the fill port,
-- and a first beat with no victim is a stall, taken only under the old rule.
ruleset response_ready: boolean; fill_advance: boolean do
  rule "clock"
    (response_ready -> hit_count > 0)
    & (port.valid | !ReplayWaiting())
    & (fill_advance -> FillMayAdvance(port))
  ==>
  begin
    lookup := port;
    Cycle(response_ready, fill_advance, false);
  end;
end;

ruleset response_ready: boolean; fill_advance: boolean; d: Die; s: Sector do
  rule "clock, replay"
    (response_ready -> hit_count > 0)
    & !port.valid & replaying[d][s] > 0
    & (fill_advance -> FillMayAdvance(Replay(d, s)))
  ==>
  begin
    lookup := Replay(d, s);
    Cycle(response_ready, fill_advance, false);
  end;
end;

ruleset response_ready: boolean; v: Slot do
  rule "clock, fill takes victim"
    (response_ready -> hit_count > 0)
    & (port.valid | !ReplayWaiting())
    & fill.valid & fill.beat = FIRST_BEAT & Victim(v, port)
  ==>
  begin
    lookup := port;
    fill.slot := v;
    Cycle(response_ready, true, true);
  end;
end;

ruleset response_ready: boolean; d: Die; s: Sector; v: Slot do
  rule "clock, replay, fill takes victim"
    (response_ready -> hit_count > 0)
    & !port.valid & replaying[d][s] > 0
    & fill.valid & fill.beat = FIRST_BEAT & Victim(v, Replay(d, s))
  ==>
  begin
    lookup := Replay(d, s);
    fill.slot := v;
    Cycle(response_ready, true, true);
  end;
end;

-- END OF RUN
-- A finished run has nothing left to do, so the stuttering check would take it
-- for a deadlock. This rule gives it a way out that no other state has.
rule "run finished"
  TagsInUse() = 0 & requests_left = 0 & !fill.valid
  & forall d: Die do !inflight[d].valid end
==>
begin
  finished := !finished;
end;

-- RESET
startstate
begin
  undefine slots;
  for i: Slot do
    slots[i].state := FREE;
    slots[i].lock := 0;
  end;

  undefine inflight;
  for d: Die do
    inflight[d].valid := false;
    cancel_input[d] := false;
    demanded[d] := EmptyMask();
    for s: Sector do
      waiting[d][s] := 0;
      replaying[d][s] := 0;
    end;
  end;

  undefine hit_queue;
  hit_count := 0;
  undefine accepted;
  accepted.valid := false;
  undefine port;
  port.valid := false;
  ready := true;
  undefine fill;
  fill.valid := false;
  input_taken := false;
  requests_left := REQUEST_BUDGET;
  prefetches_left := PREFETCH_BUDGET;
  undefine lookup;
  finished := false;
end;

-- PROPERTIES
invariant "a locked slot holds a complete sector"
  forall i: Slot do
    slots[i].lock > 0 -> slots[i].state = VALID
  end;

invariant "lock count equals the queued hits on the slot"
  forall i: Slot do
    slots[i].lock = QueuedOn(i)
  end;

invariant "slot tags unique"
  forall i: Slot do
    forall j: Slot do
      (i != j & slots[i].state != FREE & slots[j].state != FREE)
        -> !(slots[i].die = slots[j].die & slots[i].sector = slots[j].sector)
    end
  end;

invariant "host tags bounded"
  TagsInUse() <= TAG_COUNT;
