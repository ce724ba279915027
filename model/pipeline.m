-- Cyllene-P2PC bank pipeline and miss queue, one rule per clock cycle

const
  ENTRIES : 2;
  CREDITS : 3;
  WAYS : 2;
  SEQUENCE : 4;

  -- fixes, switched off one at a time by the counterexample runs
  RESERVE_AT_I2 : true;
  ORDER_BYPASS_B3_B4 : true;
  VALID_AT_B0 : true;
  RESOLVE_IN_CHAIN_ORDER : true;

type
  -- requester 0 is the one the fence covers
  Requester : 0..1;
  EntryId : 0..ENTRIES-1;
  Way : 0..WAYS-1;
  Sequence : 0..SEQUENCE-1;
  Stage : enum { B0, B1, B2, B3, B4 };

  Slot : enum { SLOT_IDLE, SLOT_HEADER, SLOT_REPLAY, SLOT_FILL_READ, SLOT_FILL_WRITE, SLOT_SCAN };
  FenceEvent : enum { FENCE_NONE, FENCE_START, FENCE_LIFT };

  EntryState : enum { ENTRY_FREE, ENTRY_JOINED, ENTRY_WALKING, ENTRY_FILLED, ENTRY_READY };
  Entry : record
    state : EntryState;
    requester : Requester;
    sequence : Sequence;
    replaying : boolean;
  end;

  Operation : record
    slot : Slot;
    requester : Requester;
    sequence : Sequence;
    entry : EntryId;
    data : array [Way] of Requester;
    valid_read : array [Way] of boolean;
    hit : boolean;
    stale : boolean;
    join : boolean;
    allocate : EntryState;
  end;

  RmwPhase : enum { RMW_IDLE, RMW_READING, RMW_READ_DONE, RMW_WRITING };

var
  stage : array [Stage] of Operation;
  valid : array [Way] of boolean;
  data : array [Way] of Requester;
  entry : array [EntryId] of Entry;
  reserved : 0..CREDITS;
  headers : 0..CREDITS;
  next_sequence : array [Requester] of Sequence;
  expected : array [Requester] of Sequence;
  rmw_phase : RmwPhase;
  rmw_entry : EntryId;
  fence_started : boolean;
  fence_held : boolean;
  scan_pending : boolean;

-- helpers

function Age(r : Requester; s : Sequence) : Sequence;
begin
  return (s + SEQUENCE - expected[r]) % SEQUENCE;
end;

function Open(e : Entry) : boolean;
begin
  return e.state != ENTRY_FREE;
end;

-- an older entry of the same chain is still open
function OlderOpen(entries : array [EntryId] of Entry; e : EntryId) : boolean;
begin
  return exists f : EntryId do
    f != e & Open(entries[f]) & entries[f].requester = entries[e].requester &
    Age(entries[f].requester, entries[f].sequence) < Age(entries[e].requester, entries[e].sequence)
  end;
end;

-- an entry may replay when every older entry of its chain is already replaying
function CanReplay(e : EntryId) : boolean;
begin
  return (entry[e].state = ENTRY_JOINED | entry[e].state = ENTRY_READY) & !entry[e].replaying &
    forall f : EntryId do
      (f != e & Open(entry[f]) & entry[f].requester = entry[e].requester &
       Age(entry[f].requester, entry[f].sequence) < Age(entry[e].requester, entry[e].sequence))
      -> entry[f].replaying
    end;
end;

function ReplayWaiting() : boolean;
begin
  return exists e : EntryId do CanReplay(e) end;
end;

function ScanInFlight() : boolean;
begin
  return exists s : Stage do stage[s].slot = SLOT_SCAN end;
end;

function FillOfFencedRequester() : boolean;
begin
  return rmw_phase != RMW_IDLE & entry[rmw_entry].requester = 0;
end;

function FilledEntry() : boolean;
begin
  return exists e : EntryId do entry[e].state = ENTRY_FILLED end;
end;

function FillLegal(fill : 0..ENTRIES) : boolean;
begin
  if fill = ENTRIES then
    return true;
  end;
  return entry[fill].state = ENTRY_WALKING;
end;

function Legal(slot : Slot; requester : Requester; replay : EntryId) : boolean;
begin
  if ReplayWaiting() then
    return slot = SLOT_REPLAY & CanReplay(replay) &
      forall f : EntryId do CanReplay(f) & entry[f].requester = entry[replay].requester ->
        Age(entry[f].requester, entry[f].sequence) >= Age(entry[replay].requester, entry[replay].sequence)
      end;
  end;
  switch slot
  case SLOT_IDLE:
    return true;
  case SLOT_HEADER:
    return headers < CREDITS & (!RESERVE_AT_I2 | reserved < ENTRIES);
  case SLOT_REPLAY:
    return false;
  case SLOT_FILL_READ:
    return rmw_phase = RMW_IDLE & FilledEntry();
  case SLOT_FILL_WRITE:
    return rmw_phase = RMW_READ_DONE;
  case SLOT_SCAN:
    return scan_pending & !ScanInFlight() & !FillOfFencedRequester();
  end;
  return false;
end;

procedure Verdict(r : Requester; s : Sequence);
begin
  assert s = expected[r] "verdict out of order";
  expected[r] := (expected[r] + 1) % SEQUENCE;
  headers := headers - 1;
end;

procedure FreeEntry(e : EntryId);
begin
  entry[e].state := ENTRY_FREE;
  undefine entry[e].requester;
  undefine entry[e].sequence;
  undefine entry[e].replaying;
  reserved := reserved - 1;
end;

procedure ClearOperation(var op : Operation);
begin
  undefine op;
  op.slot := SLOT_IDLE;
end;

startstate "reset"
begin
  for s : Stage do
    ClearOperation(stage[s]);
  end;
  for w : Way do
    valid[w] := false;
    undefine data[w];
  end;
  for e : EntryId do
    entry[e].state := ENTRY_FREE;
    undefine entry[e].requester;
    undefine entry[e].sequence;
    undefine entry[e].replaying;
  end;
  reserved := 0;
  headers := 0;
  for r : Requester do
    next_sequence[r] := 0;
    expected[r] := 0;
  end;
  rmw_phase := RMW_IDLE;
  undefine rmw_entry;
  fence_started := false;
  fence_held := false;
  scan_pending := false;
end;

ruleset slot : Slot; requester : Requester; replay : EntryId; fill : 0..ENTRIES; stale_answer : boolean;
        fence : FenceEvent do
  rule "cycle"
    Legal(slot, requester, replay) &
    (slot = SLOT_HEADER | requester = 0) &
    (slot = SLOT_REPLAY | replay = 0) &
    FillLegal(fill) &
    (!stale_answer | (fill != ENTRIES & fence_started & entry[fill].requester = 0)) &
    (fence != FENCE_START | !fence_started) &
    (fence != FENCE_LIFT | (fence_held & !scan_pending))
  ==>
  var
    old_valid : array [Way] of boolean;
    old_entry : array [EntryId] of Entry;
    next : array [Stage] of Operation;
    issued : Operation;
    free : boolean;
    hit_way : Way;
  begin
    old_valid := valid;
    old_entry := entry;
    for s : Stage do
      ClearOperation(next[s]);
    end;

    -- B4: entry written, walk request sent
    alias op : stage[B4] do
      if op.slot = SLOT_HEADER then
        entry[op.entry].state := op.allocate;
        entry[op.entry].requester := op.requester;
        entry[op.entry].sequence := op.sequence;
        entry[op.entry].replaying := false;
      elsif op.slot = SLOT_REPLAY then
        entry[op.entry].state := op.allocate;
        entry[op.entry].replaying := false;
      end;
    end;

    -- B3: decision, or allocation registered for B4
    alias op : stage[B3] do
      if op.slot = SLOT_HEADER then
        if op.join | (!op.hit & !(fence_held & op.requester = 0)) then
          -- the entry written by B4 in this cycle is not free yet
          free := false;
          for e : EntryId do
            if !free & old_entry[e].state = ENTRY_FREE &
               !(stage[B4].slot = SLOT_HEADER & stage[B4].entry = e) then
              free := true;
              next[B4].entry := e;
            end;
          end;
          assert free "miss queue overflow";
          next[B4].slot := SLOT_HEADER;
          next[B4].requester := op.requester;
          next[B4].sequence := op.sequence;
          if op.join then
            cover "header joins a chain" true;
            cover "header joins behind an allocation in flight"
              !(exists e : EntryId do Open(old_entry[e]) & old_entry[e].requester = op.requester end);
            next[B4].allocate := ENTRY_JOINED;
          else
            next[B4].allocate := ENTRY_WALKING;
          end;
        else
          if !(fence_held & op.requester = 0) then
            assert !op.stale "hit on a way that was not valid when read";
          end;
          Verdict(op.requester, op.sequence);
          reserved := reserved - 1;
        end;
      elsif op.slot = SLOT_REPLAY then
        if RESOLVE_IN_CHAIN_ORDER & OlderOpen(old_entry, op.entry) then
          cover "replay behind an open entry" true;
          entry[op.entry].replaying := false;
        elsif fence_held & op.requester = 0 then
          Verdict(op.requester, op.sequence);
          FreeEntry(op.entry);
        elsif op.hit then
          cover "replay hits after a fill" true;
          assert !op.stale "hit on a way that was not valid when read";
          Verdict(op.requester, op.sequence);
          FreeEntry(op.entry);
        else
          next[B4].slot := SLOT_REPLAY;
          next[B4].entry := op.entry;
          next[B4].allocate := ENTRY_WALKING;
        end;
      end;
    end;

    -- B2: way compare and ordering compare
    alias op : stage[B2] do
      next[B3] := op;
      if op.slot = SLOT_HEADER | op.slot = SLOT_REPLAY then
        next[B3].hit := false;
        for w : Way do
          if !next[B3].hit & !isundefined(op.data[w]) & op.data[w] = op.requester &
             ((VALID_AT_B0 & op.valid_read[w]) | (!VALID_AT_B0 & old_valid[w])) then
            next[B3].hit := true;
            hit_way := w;
          end;
        end;
        if next[B3].hit then
          next[B3].stale := !op.valid_read[hit_way];
        end;
        undefine next[B3].data;
        undefine next[B3].valid_read;
      end;
      if op.slot = SLOT_HEADER then
        next[B3].join :=
          (exists e : EntryId do Open(old_entry[e]) & old_entry[e].requester = op.requester end) |
          (ORDER_BYPASS_B3_B4 &
           ((stage[B3].slot = SLOT_HEADER & stage[B3].requester = op.requester &
             (stage[B3].join | !stage[B3].hit)) |
            (stage[B4].slot = SLOT_HEADER & stage[B4].requester = op.requester)));
      end;
      if op.slot = SLOT_SCAN then
        for w : Way do
          if op.valid_read[w] then
            if op.data[w] = 0 then
              valid[w] := false;
            end;
          end;
        end;
        scan_pending := false;
        ClearOperation(next[B3]);
      end;
    end;

    next[B2] := stage[B1];

    -- B0: SRAM read with the valid bits of the same cycle, or the fill write
    alias op : stage[B0] do
      next[B1] := op;
      switch op.slot
      case SLOT_HEADER, SLOT_REPLAY, SLOT_SCAN:
        for w : Way do
          if !isundefined(data[w]) then
            next[B1].data[w] := data[w];
          end;
          next[B1].valid_read[w] := old_valid[w];
        end;
      case SLOT_FILL_READ:
        rmw_phase := RMW_READ_DONE;
        ClearOperation(next[B1]);
      case SLOT_FILL_WRITE:
        -- first invalid way, else way 0 as the victim
        hit_way := 0;
        if old_valid[0] & !old_valid[1] then
          hit_way := 1;
        end;
        data[hit_way] := entry[rmw_entry].requester;
        valid[hit_way] := true;
        entry[rmw_entry].state := ENTRY_READY;
        rmw_phase := RMW_IDLE;
        undefine rmw_entry;
        ClearOperation(next[B1]);
      end;
    end;

    -- I2: one slot a cycle
    ClearOperation(issued);
    issued.slot := slot;
    switch slot
    case SLOT_HEADER:
      issued.requester := requester;
      issued.sequence := next_sequence[requester];
      next_sequence[requester] := (next_sequence[requester] + 1) % SEQUENCE;
      headers := headers + 1;
      reserved := reserved + 1;
    case SLOT_REPLAY:
      issued.requester := entry[replay].requester;
      issued.sequence := entry[replay].sequence;
      issued.entry := replay;
      entry[replay].replaying := true;
    case SLOT_FILL_READ:
      for e : EntryId do
        if rmw_phase = RMW_IDLE & entry[e].state = ENTRY_FILLED then
          rmw_phase := RMW_READING;
          rmw_entry := e;
        end;
      end;
    case SLOT_FILL_WRITE:
      rmw_phase := RMW_WRITING;
    end;
    next[B0] := issued;

    -- walk response of the fenced requester after the fence started, stale if the walker held it at the
    -- start and granted from the changed tables otherwise
    if fill != ENTRIES then
      if stale_answer then
        cover "stale walk response" true;
        entry[fill].state := ENTRY_READY;
      else
        cover "granted walk response while the fence stands" fence_held & entry[fill].requester = 0;
        entry[fill].state := ENTRY_FILLED;
      end;
    end;

    -- fence start cancels waiting fills of the fenced requester
    if fence = FENCE_START then
      fence_started := true;
      fence_held := true;
      scan_pending := true;
      for e : EntryId do
        if entry[e].state = ENTRY_FILLED & entry[e].requester = 0 &
           !(rmw_phase != RMW_IDLE & rmw_entry = e) then
          cover "waiting fill cancelled" true;
          entry[e].state := ENTRY_READY;
        end;
      end;
    elsif fence = FENCE_LIFT then
      fence_held := false;
    end;

    stage := next;
  end;
end;

invariant "one way per range"
  !(valid[0] & valid[1] & data[0] = data[1]);

cover "queue full" forall e : EntryId do entry[e].state != ENTRY_FREE end;

liveness "every chain drains"
  forall e : EntryId do entry[e].state = ENTRY_FREE end &
  forall s : Stage do stage[s].slot = SLOT_IDLE end;
