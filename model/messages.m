-- Cyllene-P2PC fill, fence and drain messages between slices, walker and fence control

const
  SLICES : 2;
  TAGS : 2;
  WAYS : 2;
  CHANNEL_DEPTH : 4;

  -- fixes, switched off one at a time by the counterexample runs
  CANCEL_WAITING_FILLS : true;
  SCAN_AFTER_FILL_WRITE : true;
  WALKER_STICKY_STALE : true;
  RESET_DRAINS_SWITCH : true;

type
  SliceId : scalarset(SLICES);
  Tag : scalarset(TAGS);
  Way : 0..WAYS-1;
  Position : 0..TAGS-1;
  Count : 0..TAGS;
  Epoch : 0..1;

  -- page 0 lies in range A, which the invalidation covers, and page 1 in range B
  Page : 0..1;
  RangeId : enum { RANGE_A, RANGE_B };

  Decision : enum { DEC_DIRECT, DEC_NO_RANGE, DEC_NO_PERMIT, DEC_FENCED };
  FillResult : enum { FILL_STALE, FILL_GRANTED, FILL_NO_RANGE, FILL_NO_PERMIT };
  Mark : enum { MARK_NONE, MARK_NO_RANGE, MARK_NO_PERMIT };

  EntryState : enum { ENTRY_IDLE, ENTRY_JOINED, ENTRY_WALKING, ENTRY_FILLED, ENTRY_READY };
  Entry : record
    state : EntryState;
    page : Page;
    write : boolean;
    mark : Mark;
    range : RangeId;
  end;

  MessageKind : enum { MSG_FILL, MSG_FENCE_START, MSG_FENCE_LIFT };
  Message : record
    kind : MessageKind;
    entry : Tag;
    result : FillResult;
    range : RangeId;
  end;

  WalkRequest : record
    entry : Tag;
    page : Page;
    write : boolean;
  end;

  Verdict : record
    tag : Tag;
    decision : Decision;
    epoch : Epoch;
  end;

  Slice : record
    way_valid : array [Way] of boolean;
    way_range : array [Way] of RangeId;
    entry : array [Tag] of Entry;
    chain : array [Position] of Tag;
    chain_count : Count;
    rmw_busy : boolean;
    rmw_entry : Tag;
    epoch : Epoch;
    fence_held : boolean;
    scan_pending : boolean;
    drain : array [Epoch] of Count;
    outstanding : array [Tag] of boolean;
    outstanding_epoch : array [Tag] of Epoch;
    output : array [Position] of Verdict;
    output_count : Count;
    channel : array [0..CHANNEL_DEPTH-1] of Message;
    channel_count : 0..CHANNEL_DEPTH;
    walks : array [Position] of WalkRequest;
    walk_count : Count;
  end;

  -- the switch side of one tag
  TagState : enum { TAG_FREE, TAG_PENDING, TAG_ISSUED };
  SwitchTag : record
    state : TagState;
    page : Page;
  end;
  SwitchPort : record
    tag : array [Tag] of SwitchTag;
    order : array [Position] of Tag;
    order_count : Count;
  end;

  Walker : record
    busy : boolean;
    slice : SliceId;
    entry : Tag;
    result : FillResult;
    range : RangeId;
    stale : boolean;
  end;

  HostState : enum { HOST_IDLE, HOST_WAITING, HOST_DONE };

var
  slices : array [SliceId] of Slice;
  switches : array [SliceId] of SwitchPort;
  walker : Walker;
  table_changed : boolean;
  host : HostState;
  reset_done : boolean;

-- queues

procedure Send(var sl : Slice; kind : MessageKind; entry : Tag; result : FillResult; range : RangeId);
begin
  assert sl.channel_count < CHANNEL_DEPTH "fill transport overflow";
  sl.channel[sl.channel_count].kind := kind;
  if kind = MSG_FILL then
    sl.channel[sl.channel_count].entry := entry;
    sl.channel[sl.channel_count].result := result;
    if result = FILL_GRANTED then
      sl.channel[sl.channel_count].range := range;
    end;
  end;
  sl.channel_count := sl.channel_count + 1;
end;

procedure PopChannel(var sl : Slice);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < sl.channel_count then
      sl.channel[i] := sl.channel[i + 1];
    end;
  end;
  undefine sl.channel[sl.channel_count - 1];
  sl.channel_count := sl.channel_count - 1;
end;

procedure RequestWalk(var sl : Slice; t : Tag);
begin
  assert sl.walk_count < TAGS "walk queue overflow";
  sl.entry[t].state := ENTRY_WALKING;
  undefine sl.entry[t].mark;
  undefine sl.entry[t].range;
  sl.walks[sl.walk_count].entry := t;
  sl.walks[sl.walk_count].page := sl.entry[t].page;
  sl.walks[sl.walk_count].write := sl.entry[t].write;
  sl.walk_count := sl.walk_count + 1;
end;

procedure PopChain(var sl : Slice);
begin
  for i := 0 to TAGS - 2 do
    if i + 1 < sl.chain_count then
      sl.chain[i] := sl.chain[i + 1];
    end;
  end;
  undefine sl.chain[sl.chain_count - 1];
  sl.chain_count := sl.chain_count - 1;
end;

-- B3 decision

function Fenced(sl : Slice; page : Page) : boolean;
begin
  return sl.fence_held & page = 0;
end;

function Covers(range : RangeId; page : Page) : boolean;
begin
  return (range = RANGE_A & page = 0) | (range = RANGE_B & page = 1);
end;

function Permit(range : RangeId; write : boolean) : boolean;
begin
  -- range B is read only
  return range = RANGE_A | !write;
end;

procedure Resolve(var sl : Slice; t : Tag; page : Page; decision : Decision);
begin
  assert !(decision = DEC_DIRECT & page = 0 & host = HOST_DONE)
    "direct verdict for an invalidated page after completion";
  assert sl.output_count < TAGS "output queue overflow";
  sl.output[sl.output_count].tag := t;
  sl.output[sl.output_count].decision := decision;
  if decision = DEC_DIRECT then
    sl.output[sl.output_count].epoch := sl.epoch;
    sl.drain[sl.epoch] := sl.drain[sl.epoch] + 1;
  end;
  sl.output_count := sl.output_count + 1;
end;

-- Looks a header up at B3. Returns true when it resolved, false when it needs a walk.
function Lookup(var sl : Slice; t : Tag; page : Page; write : boolean; mark : Mark) : boolean;
begin
  if Fenced(sl, page) then
    Resolve(sl, t, page, DEC_FENCED);
    return true;
  end;
  if mark = MARK_NO_RANGE then
    Resolve(sl, t, page, DEC_NO_RANGE);
    return true;
  end;
  if mark = MARK_NO_PERMIT then
    Resolve(sl, t, page, DEC_NO_PERMIT);
    return true;
  end;
  for w : Way do
    if sl.way_valid[w] & Covers(sl.way_range[w], page) then
      if Permit(sl.way_range[w], write) then
        Resolve(sl, t, page, DEC_DIRECT);
      else
        Resolve(sl, t, page, DEC_NO_PERMIT);
      end;
      return true;
    end;
  end;
  return false;
end;

function FenceDone(sl : Slice) : boolean;
begin
  return sl.fence_held & !sl.scan_pending & sl.drain[1 - sl.epoch] = 0;
end;

procedure ClearSlice(var sl : Slice);
begin
  for w : Way do
    sl.way_valid[w] := false;
    undefine sl.way_range[w];
  end;
  for t : Tag do
    sl.entry[t].state := ENTRY_IDLE;
    undefine sl.entry[t].page;
    undefine sl.entry[t].write;
    undefine sl.entry[t].mark;
    undefine sl.entry[t].range;
    sl.outstanding[t] := false;
    undefine sl.outstanding_epoch[t];
  end;
  undefine sl.chain;
  sl.chain_count := 0;
  sl.rmw_busy := false;
  undefine sl.rmw_entry;
  sl.epoch := 0;
  sl.fence_held := false;
  sl.scan_pending := false;
  for e : Epoch do
    sl.drain[e] := 0;
  end;
  undefine sl.output;
  sl.output_count := 0;
  undefine sl.channel;
  sl.channel_count := 0;
  undefine sl.walks;
  sl.walk_count := 0;
end;

procedure ClearWalker();
begin
  walker.busy := false;
  undefine walker.slice;
  undefine walker.entry;
  undefine walker.result;
  undefine walker.range;
  undefine walker.stale;
end;

startstate "reset"
begin
  for s : SliceId do
    ClearSlice(slices[s]);
    for t : Tag do
      switches[s].tag[t].state := TAG_FREE;
      undefine switches[s].tag[t].page;
    end;
    undefine switches[s].order;
    switches[s].order_count := 0;
  end;
  ClearWalker();
  table_changed := false;
  host := HOST_IDLE;
  reset_done := false;
end;

-- switch: header, verdict handshake, retire

-- Range A grants reads and writes alike, so page 0 is offered reads only.
ruleset s : SliceId; t : Tag; page : Page; write : boolean do
  rule "header"
    switches[s].tag[t].state = TAG_FREE & (page = 1 | !write)
  ==>
  begin
    alias sw : switches[s]; sl : slices[s] do
      sw.tag[t].state := TAG_PENDING;
      sw.tag[t].page := page;
      sw.order[sw.order_count] := t;
      sw.order_count := sw.order_count + 1;

      assert sl.entry[t].state = ENTRY_IDLE "header on a busy miss-queue entry";
      if sl.chain_count > 0 then
        sl.entry[t].state := ENTRY_JOINED;
        sl.entry[t].page := page;
        sl.entry[t].write := write;
        sl.chain[sl.chain_count] := t;
        sl.chain_count := sl.chain_count + 1;
      elsif !Lookup(sl, t, page, write, MARK_NONE) then
        sl.entry[t].page := page;
        sl.entry[t].write := write;
        sl.chain[sl.chain_count] := t;
        sl.chain_count := sl.chain_count + 1;
        RequestWalk(sl, t);
      end;
    end;
  end;
end;

ruleset s : SliceId do
  rule "verdict handshake"
    slices[s].output_count > 0
  ==>
  var
    head : Verdict;
  begin
    alias sw : switches[s]; sl : slices[s] do
      head := sl.output[0];
      for i := 0 to TAGS - 2 do
        if i + 1 < sl.output_count then
          sl.output[i] := sl.output[i + 1];
        end;
      end;
      undefine sl.output[sl.output_count - 1];
      sl.output_count := sl.output_count - 1;

      assert sw.order_count > 0 & sw.order[0] = head.tag "verdict out of order";
      for i := 0 to TAGS - 2 do
        if i + 1 < sw.order_count then
          sw.order[i] := sw.order[i + 1];
        end;
      end;
      undefine sw.order[sw.order_count - 1];
      sw.order_count := sw.order_count - 1;

      assert sw.tag[head.tag].state = TAG_PENDING "verdict for a tag not pending";
      if head.decision = DEC_DIRECT then
        assert !sl.outstanding[head.tag] "direct verdict on an outstanding tag";
        sl.outstanding[head.tag] := true;
        sl.outstanding_epoch[head.tag] := head.epoch;
        sw.tag[head.tag].state := TAG_ISSUED;
      else
        sw.tag[head.tag].state := TAG_FREE;
        undefine sw.tag[head.tag].page;
      end;
    end;
  end;
end;

ruleset s : SliceId; t : Tag do
  rule "retire"
    switches[s].tag[t].state = TAG_ISSUED
  ==>
  begin
    alias sw : switches[s]; sl : slices[s] do
      sw.tag[t].state := TAG_FREE;
      undefine sw.tag[t].page;
      -- a retire of a tag that is not outstanding only sets the sticky status bit
      if sl.outstanding[t] then
        assert sl.drain[sl.outstanding_epoch[t]] > 0 "drain counter below zero";
        sl.drain[sl.outstanding_epoch[t]] := sl.drain[sl.outstanding_epoch[t]] - 1;
        sl.outstanding[t] := false;
        undefine sl.outstanding_epoch[t];
      end;
    end;
  end;
end;

-- slice: replays, fill read-modify-write, kill scan

ruleset s : SliceId do
  rule "replay"
    slices[s].chain_count > 0 &
    (slices[s].entry[slices[s].chain[0]].state = ENTRY_JOINED |
     slices[s].entry[slices[s].chain[0]].state = ENTRY_READY)
  ==>
  var
    t : Tag;
    mark : Mark;
  begin
    alias sl : slices[s] do
      t := sl.chain[0];
      if sl.entry[t].state = ENTRY_READY then
        mark := sl.entry[t].mark;
      else
        mark := MARK_NONE;
      end;
      if Lookup(sl, t, sl.entry[t].page, sl.entry[t].write, mark) then
        PopChain(sl);
        sl.entry[t].state := ENTRY_IDLE;
        undefine sl.entry[t].page;
        undefine sl.entry[t].write;
        undefine sl.entry[t].mark;
        undefine sl.entry[t].range;
      else
        RequestWalk(sl, t);
      end;
    end;
  end;
end;

ruleset s : SliceId; t : Tag do
  rule "fill read"
    !slices[s].rmw_busy & slices[s].entry[t].state = ENTRY_FILLED
  ==>
  begin
    slices[s].rmw_busy := true;
    slices[s].rmw_entry := t;
  end;
end;

ruleset s : SliceId; w : Way do
  rule "fill write"
    slices[s].rmw_busy &
    (forall v : Way do v < w -> slices[s].way_valid[v] end) &
    (exists v : Way do !slices[s].way_valid[v] end -> !slices[s].way_valid[w])
  ==>
  var
    t : Tag;
  begin
    alias sl : slices[s] do
      t := sl.rmw_entry;
      assert sl.entry[t].state = ENTRY_FILLED "fill write for an entry not filled";
      sl.way_valid[w] := true;
      sl.way_range[w] := sl.entry[t].range;
      sl.entry[t].state := ENTRY_READY;
      sl.entry[t].mark := MARK_NONE;
      undefine sl.entry[t].range;
      sl.rmw_busy := false;
      undefine sl.rmw_entry;
    end;
  end;
end;

ruleset s : SliceId do
  rule "kill scan"
    slices[s].fence_held & slices[s].scan_pending &
    (!SCAN_AFTER_FILL_WRITE | !slices[s].rmw_busy)
  ==>
  begin
    alias sl : slices[s] do
      for w : Way do
        if sl.way_valid[w] & sl.way_range[w] = RANGE_A then
          sl.way_valid[w] := false;
          undefine sl.way_range[w];
        end;
      end;
      sl.scan_pending := false;
    end;
  end;
end;

-- slice: fill transport, in order with fence start and lift

ruleset s : SliceId do
  rule "receive"
    slices[s].channel_count > 0
  ==>
  var
    message : Message;
  begin
    alias sl : slices[s] do
      message := sl.channel[0];
      PopChannel(sl);
      switch message.kind
      case MSG_FILL:
        if sl.entry[message.entry].state != ENTRY_WALKING then
          error "fill for an entry that is not waiting";
        end;
        switch message.result
        case FILL_GRANTED:
          sl.entry[message.entry].state := ENTRY_FILLED;
          sl.entry[message.entry].range := message.range;
        case FILL_STALE:
          sl.entry[message.entry].state := ENTRY_READY;
          sl.entry[message.entry].mark := MARK_NONE;
        case FILL_NO_RANGE:
          sl.entry[message.entry].state := ENTRY_READY;
          sl.entry[message.entry].mark := MARK_NO_RANGE;
        case FILL_NO_PERMIT:
          sl.entry[message.entry].state := ENTRY_READY;
          sl.entry[message.entry].mark := MARK_NO_PERMIT;
        end;
      case MSG_FENCE_START:
        if sl.fence_held then
          error "fence start while a fence stands";
        end;
        sl.epoch := 1 - sl.epoch;
        sl.fence_held := true;
        sl.scan_pending := true;
        -- a fill whose read-modify-write has begun finishes its write before the scan
        if CANCEL_WAITING_FILLS then
          for t : Tag do
            if sl.entry[t].state = ENTRY_FILLED &
               !(sl.rmw_busy & sl.rmw_entry = t) then
              sl.entry[t].state := ENTRY_READY;
              sl.entry[t].mark := MARK_NONE;
              undefine sl.entry[t].range;
            end;
          end;
        end;
      case MSG_FENCE_LIFT:
        if !sl.fence_held | sl.scan_pending then
          error "fence lift without a finished fence";
        end;
        sl.fence_held := false;
      end;
    end;
  end;
end;

-- walker

ruleset s : SliceId do
  rule "walk"
    !walker.busy & slices[s].walk_count > 0
  ==>
  var
    request : WalkRequest;
  begin
    alias sl : slices[s] do
      request := sl.walks[0];
      for i := 0 to TAGS - 2 do
        if i + 1 < sl.walk_count then
          sl.walks[i] := sl.walks[i + 1];
        end;
      end;
      undefine sl.walks[sl.walk_count - 1];
      sl.walk_count := sl.walk_count - 1;
    end;

    walker.busy := true;
    walker.slice := s;
    walker.entry := request.entry;
    -- A walk that starts while the fence stands reads the changed table.
    walker.stale := false;
    if request.page = 0 then
      if table_changed then
        walker.result := FILL_NO_RANGE;
      else
        walker.result := FILL_GRANTED;
        walker.range := RANGE_A;
      end;
    elsif request.write then
      walker.result := FILL_NO_PERMIT;
    else
      walker.result := FILL_GRANTED;
      walker.range := RANGE_B;
    end;
  end;
end;

rule "fill response"
  walker.busy
==>
begin
  if walker.stale then
    Send(slices[walker.slice], MSG_FILL, walker.entry, FILL_STALE, walker.range);
  else
    Send(slices[walker.slice], MSG_FILL, walker.entry, walker.result, walker.range);
  end;
  walker.busy := false;
  undefine walker.slice;
  undefine walker.entry;
  undefine walker.result;
  undefine walker.range;
  undefine walker.stale;
end;

-- host and fence control

rule "host changes the table"
  !table_changed
==>
begin
  table_changed := true;
end;

rule "fence start"
  table_changed & host = HOST_IDLE
==>
begin
  host := HOST_WAITING;
  -- Without the mark, a walk held at the start answers from the table that it read before the change.
  if walker.busy & WALKER_STICKY_STALE then
    walker.stale := true;
  end;
  for s : SliceId do
    Send(slices[s], MSG_FENCE_START, walker.entry, FILL_STALE, RANGE_A);
  end;
end;

rule "fence lift"
  host = HOST_WAITING & forall s : SliceId do FenceDone(slices[s]) end
==>
begin
  for s : SliceId do
    for t : Tag do
      assert !(switches[s].tag[t].state = TAG_ISSUED & switches[s].tag[t].page = 0)
        "completion while a direct request of the old entry is outstanding";
    end;
    for i := 0 to TAGS - 1 do
      if i < slices[s].output_count then
        assert !(slices[s].output[i].decision = DEC_DIRECT &
                 switches[s].tag[slices[s].output[i].tag].page = 0)
          "completion while a direct verdict of the old entry is queued";
      end;
    end;
    Send(slices[s], MSG_FENCE_LIFT, walker.entry, FILL_STALE, RANGE_A);
  end;
  host := HOST_DONE;
end;

-- Core reset, once and before completion. An invalidation in progress is lost and the host
-- issues it again.
rule "core reset"
  !reset_done & host != HOST_DONE
==>
begin
  for s : SliceId do
    ClearSlice(slices[s]);
    for t : Tag do
      if switches[s].tag[t].state = TAG_PENDING |
         (switches[s].tag[t].state = TAG_ISSUED & RESET_DRAINS_SWITCH) then
        switches[s].tag[t].state := TAG_FREE;
        undefine switches[s].tag[t].page;
      end;
    end;
    undefine switches[s].order;
    switches[s].order_count := 0;
  end;
  ClearWalker();
  if host = HOST_WAITING then
    host := HOST_IDLE;
  end;
  reset_done := true;
end;

-- properties

invariant "one way per range"
  forall s : SliceId do
    !(slices[s].way_valid[0] & slices[s].way_valid[1] &
      slices[s].way_range[0] = slices[s].way_range[1])
  end;

liveness "invalidation completes and every header gets its verdict"
  host != HOST_WAITING &
  forall s : SliceId do
    forall t : Tag do
      switches[s].tag[t].state != TAG_PENDING
    end
  end;
