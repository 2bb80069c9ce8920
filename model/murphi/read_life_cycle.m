-- SIZES
const
  DIE_COUNT: 2;                   -- dies on the one channel
  PAGE_COUNT: 2;
  SECTOR_COUNT: 2;                -- sectors per page, cut from 4
  MASK_CODES: 4;                  -- 2 ** SECTOR_COUNT
  ENTRY_COUNT: 2;                 -- die queue entries per die
  TAG_COUNT: 2;                   -- host tags
  SLOT_COUNT: 2;

  -- The links are cut from 4 command credits and 8 completion credits to stay
  -- under five minutes. A credit comes back when its message is taken, which
  -- only drops the return delay, and sends are never forced anyway.
  COMMAND_CREDITS: 2;
  COMPLETION_CREDITS: 1;
  FILL_DEPTH: 1;                  -- sectors on the fill stream

  -- Each run is cut to these counts for the same reason.
  HINT_BUDGET: 2;                 -- hints to die 0 in one run
  REQUEST_BUDGET: 2;              -- host requests in one run

  -- Die 0 takes the host requests. Every other die takes one hint, and its
  -- read ends in DONE, so it only competes for credits, FIFOs and fill beats.
  BACKGROUND_HINT_BUDGET: 1;

  -- Setting this false lets a CANCEL follow a SUSPEND that has not been
  -- answered, which is the rule the checker must reject.
  HOLD_CANCEL_BEHIND_SUSPEND: true;

-- TYPES
type
  Die: 0..DIE_COUNT-1;
  Page: scalarset(PAGE_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Sector: 0..SECTOR_COUNT-1;
  MaskCode: 0..MASK_CODES-1;
  Entry: 0..ENTRY_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Mask: array [Sector] of boolean;

  EntryState: enum {FREE, QUEUED, ISSUED, SUSPENDED};
  ResumeState: enum {NO_RESUME, RESUME_ARMED, RESUME_DUE};
  Op: enum {READ, SUSPEND, RESUME, CANCEL};
  Status: enum {CPL_DONE, CPL_CANCELLED, CPL_ERROR, CPL_SUSPENDED};
  WaiterState: enum {IDLE, WAITING};
  EnqueueState: enum {NO_ENQUEUE, ENQUEUE_REQUESTED, ENQUEUE_REFUSED};

  QueueEntry: record
    state: EntryState;
    demand: boolean;
    page: Page;
    mask: Mask;
  end;

  InFlight: record
    valid: boolean;
    entry: Entry;
    waiter: boolean;
    suspending: boolean;          -- SUSPEND outstanding
    cancelling: boolean;          -- CANCEL outstanding
    final: boolean;
    status: Status;
    final_mask: Mask;
    filled: Mask;
  end;

  DieState: record
    entries: array [Entry] of QueueEntry;
    inflight: InFlight;
    resume: ResumeState;
  end;

  -- The read fields below name the issuing queue entry. They are not sent on
  -- the link and serve only the ownership checks.
  Command: record
    op: Op;
    die: Die;
    page: Page;
    mask: Mask;
    read: Entry;
  end;

  Completion: record
    status: Status;
    die: Die;
    mask: Mask;
    read: Entry;
  end;

  FillSector: record
    die: Die;                     -- fill_tid
    sector: Sector;               -- fill_tuser[1:0]
    page: Page;                   -- page the sequencer read
    read: Entry;
  end;

  SequencerRead: record
    valid: boolean;
    read: Entry;
    page: Page;
    mask: Mask;
    sent: Mask;
    final: boolean;
    final_mask: Mask;
  end;

  SequencerDie: record
    active: SequencerRead;
    parked: SequencerRead;        -- suspended read
  end;

  Waiter: record
    state: WaiterState;
    die: Die;
    page: Page;
    sector: Sector;
    enqueue: EnqueueState;
  end;

  BufferSlot: record
    valid: boolean;
    die: Die;
    page: Page;
    sector: Sector;
    data_page: Page;              -- page the stored data came from
  end;

-- STATE
var
  dies: array [Die] of DieState;

  command_fifo: array [0..COMMAND_CREDITS-1] of Command;
  command_count: 0..COMMAND_CREDITS;
  command_credits: 0..COMMAND_CREDITS;

  completion_fifo: array [0..COMPLETION_CREDITS-1] of Completion;
  completion_count: 0..COMPLETION_CREDITS;
  completion_credits: 0..COMPLETION_CREDITS;

  fill_fifo: array [0..FILL_DEPTH-1] of FillSector;
  fill_count: 0..FILL_DEPTH;

  sequencer: array [Die] of SequencerDie;
  waiters: array [Tag] of Waiter;
  slots: array [Slot] of BufferSlot;
  hints_left: array [Die] of 0..HINT_BUDGET;
  requests_left: 0..REQUEST_BUDGET;

-- MASKS
function MaskOf(code: MaskCode): Mask;
var
  mask: Mask;
  rest: 0..MASK_CODES-1;
begin
  rest := code;
  for s: Sector do
    mask[s] := (rest % 2 = 1);
    rest := rest / 2;
  end;
  return mask;
end;

function EmptyMask(): Mask;
var
  mask: Mask;
begin
  for s: Sector do
    mask[s] := false;
  end;
  return mask;
end;

function OneSector(s: Sector): Mask;
var
  mask: Mask;
begin
  mask := EmptyMask();
  mask[s] := true;
  return mask;
end;

function Within(inner: Mask; outer: Mask): boolean;
begin
  return forall s: Sector do inner[s] -> outer[s] end;
end;

-- LINKS
procedure SendCommand(op: Op; d: Die; e: Entry);
begin
  assert command_credits > 0 "command sent without a credit";
  command_fifo[command_count].op := op;
  command_fifo[command_count].die := d;
  command_fifo[command_count].page := dies[d].entries[e].page;
  command_fifo[command_count].mask := dies[d].entries[e].mask;
  command_fifo[command_count].read := e;
  command_count := command_count + 1;
  command_credits := command_credits - 1;
end;

procedure PopCommand();
begin
  for i := 0 to COMMAND_CREDITS - 1 do
    if i + 1 < command_count then
      command_fifo[i] := command_fifo[i + 1];
    end;
  end;
  undefine command_fifo[command_count - 1];
  command_count := command_count - 1;
  command_credits := command_credits + 1;
end;

procedure SendCompletion(status: Status; d: Die; mask: Mask; read: Entry);
begin
  assert completion_credits > 0 "completion sent without a credit";
  completion_fifo[completion_count].status := status;
  completion_fifo[completion_count].die := d;
  completion_fifo[completion_count].mask := mask;
  completion_fifo[completion_count].read := read;
  completion_count := completion_count + 1;
  completion_credits := completion_credits - 1;
end;

procedure PopCompletion();
begin
  for i := 0 to COMPLETION_CREDITS - 1 do
    if i + 1 < completion_count then
      completion_fifo[i] := completion_fifo[i + 1];
    end;
  end;
  undefine completion_fifo[completion_count - 1];
  completion_count := completion_count - 1;
  completion_credits := completion_credits + 1;
end;

procedure PopFill();
begin
  for i := 0 to FILL_DEPTH - 1 do
    if i + 1 < fill_count then
      fill_fifo[i] := fill_fifo[i + 1];
    end;
  end;
  undefine fill_fifo[fill_count - 1];
  fill_count := fill_count - 1;
end;

-- BLOCK
function Background(d: Die): boolean;
begin
  return d != 0;
end;

function Buffered(d: Die; p: Page; s: Sector): boolean;
begin
  return exists i: Slot do
    slots[i].valid & slots[i].die = d & slots[i].page = p & slots[i].sector = s
  end;
end;

function InFlightHas(d: Die; p: Page; s: Sector): boolean;
begin
  return dies[d].inflight.valid
       & dies[d].entries[dies[d].inflight.entry].page = p
       & dies[d].entries[dies[d].inflight.entry].mask[s];
end;

function HasQueuedDemand(d: Die): boolean;
begin
  return exists e: Entry do
    dies[d].entries[e].state = QUEUED & dies[d].entries[e].demand
  end;
end;

function HasSuspended(d: Die): boolean;
begin
  return exists e: Entry do dies[d].entries[e].state = SUSPENDED end;
end;

procedure Answer(t: Tag);
begin
  undefine waiters[t];
  waiters[t].state := IDLE;
end;

-- The lookup and the response are taken as one step.
procedure LookUp(t: Tag);
var
  hit: boolean;
begin
  alias w: waiters[t] do
    hit := false;
    for i: Slot do
      if slots[i].valid & slots[i].die = w.die & slots[i].page = w.page & slots[i].sector = w.sector then
        assert slots[i].data_page = w.page "host answered with another read's data";
        hit := true;
      end;
    end;

    if hit then
      Answer(t);
    elsif InFlightHas(w.die, w.page, w.sector) & !dies[w.die].inflight.cancelling then
      w.state := WAITING;
      w.enqueue := NO_ENQUEUE;
      dies[w.die].inflight.waiter := true;
    else
      w.state := WAITING;
      w.enqueue := ENQUEUE_REQUESTED;
    end;
  end;
end;

procedure StartRead(d: Die; e: Entry; op: Op);
begin
  dies[d].entries[e].state := ISSUED;
  undefine dies[d].inflight;
  dies[d].inflight.valid := true;
  dies[d].inflight.entry := e;
  dies[d].inflight.waiter := false;
  dies[d].inflight.suspending := false;
  dies[d].inflight.cancelling := false;
  dies[d].inflight.final := false;
  dies[d].inflight.filled := EmptyMask();
  SendCommand(op, d, e);
end;

procedure Retire(d: Die);
var
  e: Entry;
  page: Page;
  requested: Mask;
  status: Status;
  final_mask: Mask;
begin
  e := dies[d].inflight.entry;
  page := dies[d].entries[e].page;
  requested := dies[d].entries[e].mask;
  status := dies[d].inflight.status;
  final_mask := dies[d].inflight.final_mask;

  undefine dies[d].entries[e];
  dies[d].entries[e].state := FREE;
  undefine dies[d].inflight;
  dies[d].inflight.valid := false;
  if dies[d].resume = RESUME_ARMED then
    dies[d].resume := RESUME_DUE;
  end;

  -- replay waiters
  for t: Tag do
    alias w: waiters[t] do
      if w.state = WAITING & w.die = d then
        if status = CPL_ERROR & w.page = page & requested[w.sector] & !final_mask[w.sector] then
          Answer(t);
        else
          LookUp(t);
        end;
      end;
    end;
  end;
end;

procedure TryRetire(d: Die);
begin
  alias f: dies[d].inflight do
    if f.valid & f.final & Within(f.final_mask, f.filled) then
      Retire(d);
    end;
  end;
end;

procedure DemandEnqueue(t: Tag);
var
  done: boolean;
begin
  alias w: waiters[t]; q: dies[w.die].entries do
    done := false;

    -- A sector already in an issued or suspended read only marks that read
    -- demand. Merging it into an open entry would read it twice and leave two
    -- slots with one tag.
    for e: Entry do
      if !done & (q[e].state = ISSUED | q[e].state = SUSPENDED)
         & q[e].page = w.page & q[e].mask[w.sector] then
        q[e].demand := true;
        done := true;
      end;
    end;

    -- open entry of the page
    for e: Entry do
      if !done & q[e].state = QUEUED & q[e].page = w.page then
        q[e].mask[w.sector] := true;
        q[e].demand := true;
        done := true;
      end;
    end;

    -- free entry
    for e: Entry do
      if !done & q[e].state = FREE then
        q[e].state := QUEUED;
        q[e].demand := true;
        q[e].page := w.page;
        q[e].mask := OneSector(w.sector);
        done := true;
      end;
    end;

    -- replace a queued prefetch
    for e: Entry do
      if !done & q[e].state = QUEUED & !q[e].demand then
        q[e].demand := true;
        q[e].page := w.page;
        q[e].mask := OneSector(w.sector);
        done := true;
      end;
    end;

    if done then
      w.enqueue := NO_ENQUEUE;
    else
      w.enqueue := ENQUEUE_REFUSED;
    end;
  end;
end;

-- HINTS AND EXPIRY
ruleset d: Die; p: Page; s: Sector do
  rule "hint"
    hints_left[d] > 0
    & (Background(d) -> s = 0)
    & !Buffered(d, p, s) & !InFlightHas(d, p, s)
    & !(exists e: Entry do
          (dies[d].entries[e].state = QUEUED | dies[d].entries[e].state = SUSPENDED)
          & dies[d].entries[e].page = p & dies[d].entries[e].mask[s]
        end)
    & (exists e: Entry do
         dies[d].entries[e].state = FREE
         | (dies[d].entries[e].state = QUEUED & dies[d].entries[e].page = p)
       end)
  ==>
  var
    done: boolean;
  begin
    hints_left[d] := hints_left[d] - 1;
    alias q: dies[d].entries do
      done := false;
      for e: Entry do
        if !done & q[e].state = QUEUED & q[e].page = p then
          q[e].mask[s] := true;
          done := true;
        end;
      end;
      for e: Entry do
        if !done & q[e].state = FREE then
          q[e].state := QUEUED;
          q[e].demand := false;
          q[e].page := p;
          q[e].mask := OneSector(s);
          done := true;
        end;
      end;
    end;
  end;
end;

ruleset d: Die; e: Entry do
  rule "queued prefetch expires"
    !Background(d)
    & dies[d].entries[e].state = QUEUED & !dies[d].entries[e].demand
  ==>
  begin
    undefine dies[d].entries[e];
    dies[d].entries[e].state := FREE;
  end;
end;

-- HOST REQUESTS
ruleset t: Tag; p: Page; s: Sector do
  rule "host request"
    requests_left > 0 & waiters[t].state = IDLE
  ==>
  begin
    requests_left := requests_left - 1;
    waiters[t].die := 0;
    waiters[t].page := p;
    waiters[t].sector := s;
    LookUp(t);
  end;
end;

ruleset t: Tag do
  rule "demand enqueue"
    waiters[t].state = WAITING & waiters[t].enqueue = ENQUEUE_REQUESTED
  ==>
  begin
    DemandEnqueue(t);
  end;
end;

-- COMMANDS
-- Priority and age are left out. Any queued prefetch may go when no demand is
-- queued, and the pick is taken in the same step as the READ.
ruleset d: Die; e: Entry do
  rule "block sends READ"
    command_credits > 0
    & !dies[d].inflight.valid
    & dies[d].resume != RESUME_DUE
    & dies[d].entries[e].state = QUEUED
    & (dies[d].entries[e].demand | !HasQueuedDemand(d))
  ==>
  begin
    StartRead(d, e, READ);
  end;

  rule "block sends RESUME"
    command_credits > 0
    & !dies[d].inflight.valid
    & dies[d].resume = RESUME_DUE
    & dies[d].entries[e].state = SUSPENDED
  ==>
  begin
    dies[d].resume := NO_RESUME;
    StartRead(d, e, RESUME);
  end;
end;

ruleset d: Die do
  rule "block sends SUSPEND"
    command_credits > 0
    & dies[d].inflight.valid
    & !dies[d].entries[dies[d].inflight.entry].demand
    & !dies[d].inflight.waiter
    & !dies[d].inflight.suspending
    & !dies[d].inflight.cancelling
    & !dies[d].inflight.final
    & HasQueuedDemand(d)
    & !HasSuspended(d)
  ==>
  begin
    dies[d].inflight.suspending := true;
    SendCommand(SUSPEND, d, dies[d].inflight.entry);
  end;

  -- Expiry and buffer pressure are both taken as a CANCEL at any time.
  rule "block sends CANCEL"
    !Background(d)
    & command_credits > 0
    & dies[d].inflight.valid
    & !dies[d].entries[dies[d].inflight.entry].demand
    & !dies[d].inflight.waiter
    & !dies[d].inflight.cancelling
    & !dies[d].inflight.final
    & (!HOLD_CANCEL_BEHIND_SUSPEND | !dies[d].inflight.suspending)
  ==>
  begin
    dies[d].inflight.cancelling := true;
    SendCommand(CANCEL, d, dies[d].inflight.entry);
  end;
end;

-- COMPLETIONS AND FILLS
rule "block takes completion"
  completion_count > 0
==>
var
  c: Completion;
begin
  c := completion_fifo[0];
  PopCompletion();

  alias f: dies[c.die].inflight do
    -- The read may have been marked demand, or taken a waiter, after its
    -- SUSPEND left. It is parked all the same and resumed next.
    if c.status = CPL_SUSPENDED then
      assert f.valid & f.suspending & !f.final "SUSPENDED with no SUSPEND outstanding";
      assert dies[c.die].resume = NO_RESUME "second suspended read on a die";
      dies[c.die].entries[f.entry].state := SUSPENDED;
      dies[c.die].resume := RESUME_ARMED;
      undefine f;
      f.valid := false;
    else
      assert f.valid & !f.final "final completion with no read in flight";
      assert Within(c.mask, dies[c.die].entries[f.entry].mask) "final completion lists a sector not requested";
      f.final := true;
      f.status := c.status;
      f.final_mask := c.mask;
      f.suspending := false;
      f.cancelling := false;
      TryRetire(c.die);
    end;
  end;
end;

ruleset v: Slot do
  rule "block stores fill"
    fill_count > 0
    & (!slots[v].valid | forall i: Slot do slots[i].valid end)
  ==>
  var
    fill: FillSector;
  begin
    fill := fill_fifo[0];
    PopFill();

    alias f: dies[fill.die].inflight do
      assert f.valid
           & dies[fill.die].entries[f.entry].mask[fill.sector]
           & !f.filled[fill.sector]
           & (!f.final | f.final_mask[fill.sector])
           "fill that no read expects";
      assert fill.read = f.entry & fill.page = dies[fill.die].entries[f.entry].page
           "fill stored under another read";

      slots[v].valid := true;
      slots[v].die := fill.die;
      slots[v].page := dies[fill.die].entries[f.entry].page;
      slots[v].sector := fill.sector;
      slots[v].data_page := fill.page;
      f.filled[fill.sector] := true;
      TryRetire(fill.die);
    end;
  end;
end;

-- SEQUENCER
function Matches(r: SequencerRead; c: Command): boolean;
begin
  return r.valid & r.page = c.page;
end;

-- A SUSPEND is honoured only before the data transfer starts.
function SuspendHonoured(c: Command): boolean;
begin
  alias a: sequencer[c.die].active do
    return Matches(a, c) & !a.final & a.sent = EmptyMask();
  end;
end;

function CancelHitsActive(c: Command): boolean;
begin
  return Matches(sequencer[c.die].active, c) & !sequencer[c.die].active.final;
end;

function CancelHonoured(c: Command): boolean;
begin
  return CancelHitsActive(c) | Matches(sequencer[c.die].parked, c);
end;

rule "sequencer takes READ"
  command_count > 0 & command_fifo[0].op = READ
==>
var
  c: Command;
begin
  c := command_fifo[0];
  PopCommand();
  alias a: sequencer[c.die].active do
    assert !a.valid "READ while the die has an active read";
    a.valid := true;
    a.read := c.read;
    a.page := c.page;
    a.mask := c.mask;
    a.sent := EmptyMask();
    a.final := false;
  end;
end;

rule "sequencer takes SUSPEND"
  command_count > 0 & command_fifo[0].op = SUSPEND
  & (SuspendHonoured(command_fifo[0]) -> completion_credits > 0)
==>
var
  c: Command;
begin
  c := command_fifo[0];
  PopCommand();
  alias a: sequencer[c.die].active; parked: sequencer[c.die].parked do
    if SuspendHonoured(c) then
      assert a.read = c.read "SUSPEND honoured for another read";
      assert !parked.valid "second suspended read at the sequencer";
      parked := a;
      undefine a;
      a.valid := false;
      SendCompletion(CPL_SUSPENDED, c.die, EmptyMask(), c.read);
    end;
  end;
end;

rule "sequencer takes RESUME"
  command_count > 0 & command_fifo[0].op = RESUME
==>
var
  c: Command;
begin
  c := command_fifo[0];
  PopCommand();
  alias a: sequencer[c.die].active; parked: sequencer[c.die].parked do
    if Matches(parked, c) then
      assert parked.read = c.read "RESUME honoured for another read";
      assert !a.valid "RESUME while the die has an active read";
      a := parked;
      undefine parked;
      parked.valid := false;
    end;
  end;
end;

-- The CANCELLED mask is any set between the sectors sent and the sectors
-- requested, so the rule is split over every mask code.
ruleset code: MaskCode do
  rule "sequencer takes CANCEL"
    command_count > 0 & command_fifo[0].op = CANCEL
    & (CancelHonoured(command_fifo[0]) -> completion_credits > 0)
    & (CancelHitsActive(command_fifo[0])
       -> Within(sequencer[command_fifo[0].die].active.sent, MaskOf(code))
        & Within(MaskOf(code), sequencer[command_fifo[0].die].active.mask))
    & (!CancelHitsActive(command_fifo[0]) -> code = 0)
  ==>
  var
    c: Command;
  begin
    c := command_fifo[0];
    PopCommand();
    alias a: sequencer[c.die].active; parked: sequencer[c.die].parked do
      if CancelHitsActive(c) then
        assert a.read = c.read "CANCEL honoured for another read";
        a.final := true;
        a.final_mask := MaskOf(code);
        SendCompletion(CPL_CANCELLED, c.die, a.final_mask, a.read);
        if a.sent = a.final_mask then
          undefine a;
          a.valid := false;
        end;
      elsif Matches(parked, c) then
        assert parked.read = c.read "CANCEL honoured for another read";
        SendCompletion(CPL_CANCELLED, c.die, EmptyMask(), parked.read);
        undefine parked;
        parked.valid := false;
      end;
    end;
  end;
end;

ruleset d: Die; s: Sector do
  rule "sequencer sends sector"
    fill_count < FILL_DEPTH
    & sequencer[d].active.valid
    & !sequencer[d].active.sent[s]
    & (sequencer[d].active.final -> sequencer[d].active.final_mask[s])
    & sequencer[d].active.mask[s]
  ==>
  begin
    alias a: sequencer[d].active do
      fill_fifo[fill_count].die := d;
      fill_fifo[fill_count].sector := s;
      fill_fifo[fill_count].page := a.page;
      fill_fifo[fill_count].read := a.read;
      fill_count := fill_count + 1;
      a.sent[s] := true;
      if a.final & a.sent = a.final_mask then
        undefine a;
        a.valid := false;
      end;
    end;
  end;
end;

ruleset d: Die do
  rule "sequencer sends DONE"
    completion_credits > 0 & sequencer[d].active.valid & !sequencer[d].active.final
  ==>
  begin
    alias a: sequencer[d].active do
      a.final := true;
      a.final_mask := a.mask;
      SendCompletion(CPL_DONE, d, a.final_mask, a.read);
      if a.sent = a.final_mask then
        undefine a;
        a.valid := false;
      end;
    end;
  end;
end;

ruleset d: Die; code: MaskCode do
  rule "sequencer sends ERROR"
    !Background(d)
    & completion_credits > 0 & sequencer[d].active.valid & !sequencer[d].active.final
    & Within(sequencer[d].active.sent, MaskOf(code))
    & Within(MaskOf(code), sequencer[d].active.mask)
  ==>
  begin
    alias a: sequencer[d].active do
      a.final := true;
      a.final_mask := MaskOf(code);
      SendCompletion(CPL_ERROR, d, a.final_mask, a.read);
      if a.sent = a.final_mask then
        undefine a;
        a.valid := false;
      end;
    end;
  end;
end;

-- RESET
startstate
begin
  undefine dies;
  for d: Die do
    for e: Entry do
      dies[d].entries[e].state := FREE;
    end;
    dies[d].inflight.valid := false;
    dies[d].resume := NO_RESUME;
  end;

  undefine command_fifo;
  command_count := 0;
  command_credits := COMMAND_CREDITS;

  undefine completion_fifo;
  completion_count := 0;
  completion_credits := COMPLETION_CREDITS;

  undefine fill_fifo;
  fill_count := 0;

  undefine sequencer;
  for d: Die do
    sequencer[d].active.valid := false;
    sequencer[d].parked.valid := false;
  end;

  undefine waiters;
  for t: Tag do
    waiters[t].state := IDLE;
  end;

  undefine slots;
  for i: Slot do
    slots[i].valid := false;
  end;

  for d: Die do
    hints_left[d] := BACKGROUND_HINT_BUDGET;
  end;
  hints_left[0] := HINT_BUDGET;
  requests_left := REQUEST_BUDGET;
end;

-- PROPERTIES
invariant "in-flight entry names exactly the issued read"
  forall d: Die do
    forall e: Entry do
      (dies[d].entries[e].state = ISSUED)
        = (dies[d].inflight.valid & dies[d].inflight.entry = e)
    end
  end;

invariant "one suspended read per die, always resumed"
  forall d: Die do
    (dies[d].resume != NO_RESUME) = HasSuspended(d)
  end
  & forall d: Die do
    forall e: Entry do
      forall o: Entry do
        (e != o & dies[d].entries[e].state = SUSPENDED) -> dies[d].entries[o].state != SUSPENDED
      end
    end
  end;

invariant "slot tags unique"
  forall i: Slot do
    forall j: Slot do
      (i != j & slots[i].valid & slots[j].valid)
        -> !(slots[i].die = slots[j].die & slots[i].page = slots[j].page & slots[i].sector = slots[j].sector)
    end
  end;

liveness "every read ends and every waiter is answered"
  forall d: Die do
    !dies[d].inflight.valid
    & dies[d].resume = NO_RESUME
    & !sequencer[d].active.valid
    & !sequencer[d].parked.valid
    & forall e: Entry do dies[d].entries[e].state = FREE end
  end
  & forall t: Tag do waiters[t].state = IDLE end
  & command_count = 0
  & completion_count = 0
  & fill_count = 0;
