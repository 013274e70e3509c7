const
  CLIENTS: 2;             -- client c sends class c
  IDS: 2;
  LINES: 3;               -- all in one set
  WAYS: 2;
  RECORDS: 3;
  FILL_BUFFERS: 1;
  NONE: RECORDS;

  -- Each switch below is true in the design. Setting one false brings back
  -- the hazard that it removes, and the model then shows it.
  BYPASS_VALID: true;     -- valid and owner from a tag write one stage ahead
  BYPASS_RANK: true;      -- LRU ranks from the op one stage ahead
  BYPASS_LOCK: true;      -- lock taken by a miss one stage ahead
  BYPASS_NEW_ENTRY: true; -- record opened by a miss one stage ahead
  BYPASS_CLOSE: true;     -- record closed by a fill one stage ahead
  FREE_AT_DATA: true;     -- records and fill buffer freed at edge 8, not at compare
  OP_HOLD: true;          -- op_req keeps its op until granted
  SEQUENCER_GAP: true;    -- no grant to a bank in the cycle after its last grant
  TAG_WRITE_EARLY: true;  -- tag write at the TAGWR slot's own tag edge

type
  ClientIndex: 0..CLIENTS-1;
  RequestId: 0..IDS-1;
  Line: scalarset(LINES);
  WayIndex: 0..WAYS-1;
  Rank: 0..WAYS-1;
  RecordIndex: 0..RECORDS-1;
  RecordRef: 0..RECORDS;  -- NONE for no record
  BufferIndex: 0..FILL_BUFFERS-1;
  Quota: 1..WAYS;
  FillChoice: 0..RECORDS;

  OpKind: enum { EMPTY, LOOKUP, FILL, TAGWR, REPLAY };
  RecordKind: enum { FREE, PRIMARY, WAITER };
  Phase: enum { SENT, DATA, CLOSED };
  Result: enum { HIT, JOINED, MISSED, SERVED };

  WayBits: array [WayIndex] of boolean;
  WayRanks: array [WayIndex] of Rank;
  WayClasses: array [WayIndex] of ClientIndex;
  TagWord: array [WayIndex] of Line;

  Slot: record
    kind: OpKind;
    client: ClientIndex;  -- requester, or client held by a fill or replay
    id: RequestId;
    line: Line;
    tag: TagWord;         -- edge 5 on
    valid: WayBits;
    lock: WayBits;
    rank: WayRanks;
    owner: WayClasses;
    match: RecordRef;
    free: RecordRef;
    result: Result;       -- edge 6 on
    way: WayIndex;
    entry: RecordIndex;
    primary: RecordIndex;
    data: Line;           -- edge 7 on
  end;

  MissRecord: record
    kind: RecordKind;
    line: Line;
    client: ClientIndex;
    id: RequestId;
    noalloc: boolean;
    way: WayIndex;
    phase: Phase;         -- primary only
    written: boolean;
    primary: RecordIndex; -- waiter only
    queued: boolean;      -- op granted by the sequencer
  end;

  Buffer: record
    valid: boolean;
    entry: RecordIndex;
    data: Line;
  end;

  OpRequest: record
    valid: boolean;
    kind: OpKind;
    client: ClientIndex;
    entry: RecordIndex;
  end;

  SequencerSlot: record
    valid: boolean;
    kind: OpKind;
    client: ClientIndex;
  end;

  Request: record
    busy: boolean;
    line: Line;
  end;

var
  request: array [ClientIndex] of array [RequestId] of Request;
  credits: 0..RECORDS;
  slot: array [2..7] of Slot;

  tag: TagWord;
  valid: WayBits;
  lock: WayBits;
  rank: WayRanks;
  recency: WayRanks;      -- order of use, kept with no stale reads
  owner: WayClasses;
  data: array [WayIndex] of Line;
  entry: array [RecordIndex] of MissRecord;
  buffer: array [BufferIndex] of Buffer;
  buffer_before: array [BufferIndex] of Buffer;  -- defined only within an edge
  entry_before: array [RecordIndex] of MissRecord;
  fill_buf_ready: boolean;
  l1_pending: array [RecordIndex] of boolean;

  op_req: OpRequest;
  granted_count: 0..RECORDS;
  granted: array [0..RECORDS-1] of RecordIndex;
  tagwr_entry: RecordRef;

  sequencer: SequencerSlot;
  op_grant: boolean;
  tagwr_next: boolean;

-- TABLE HELPERS

-- Class 0 takes the ways that the other classes' minimum of one leaves.
function Quotas(c: ClientIndex): Quota;
begin
  if c = 0 then
    return WAYS - (CLIENTS - 1);
  endif;
  return 1;
end;

function Match(l: Line): RecordRef;
begin
  for r: RecordIndex do
    if entry[r].kind = PRIMARY & entry[r].phase != CLOSED & entry[r].line = l then
      return r;
    endif;
  end;
  return NONE;
end;

function FreeRecord(): RecordRef;
begin
  for r: RecordIndex do
    if entry[r].kind = FREE then
      return r;
    endif;
  end;
  return NONE;
end;

function Touched(k: WayRanks; w: WayIndex): WayRanks;
var next: WayRanks;
begin
  for v: WayIndex do
    if k[v] < k[w] then
      next[v] := k[v] + 1;
    else
      next[v] := k[v];
    endif;
  end;
  next[w] := 0;
  return next;
end;

function Owned(v: WayBits; o: WayClasses; c: ClientIndex): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: WayIndex do
    if v[w] & o[w] = c then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Victim order: invalid unlocked way, then for a class below its quota the LRU
-- unlocked way of a class above its quota, then its own LRU unlocked way, then
-- the LRU unlocked way of any class. WAYS means no-allocate.
function Victim(v: WayBits; l: WayBits; k: WayRanks; o: WayClasses; c: ClientIndex): 0..WAYS;
var best: 0..WAYS;
begin
  for w: WayIndex do
    if !v[w] & !l[w] then
      return w;
    endif;
  end;

  best := WAYS;
  if Owned(v, o, c) < Quotas(c) then
    for w: WayIndex do
      if !l[w] & o[w] != c & Owned(v, o, o[w]) > Quotas(o[w])
         & (best = WAYS | k[w] > k[best]) then
        best := w;
      endif;
    end;
  endif;
  if best != WAYS then
    return best;
  endif;

  for w: WayIndex do
    if !l[w] & o[w] = c & (best = WAYS | k[w] > k[best]) then
      best := w;
    endif;
  end;
  if best != WAYS then
    return best;
  endif;

  for w: WayIndex do
    if !l[w] & (best = WAYS | k[w] > k[best]) then
      best := w;
    endif;
  end;
  if best = WAYS then
    for w: WayIndex do
      if !l[w] then
        error "victim rules found no candidate with an unlocked way left";
      endif;
    end;
  endif;
  return best;
end;

function WaiterCount(p: RecordIndex): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: RecordIndex do
    if entry[r].kind = WAITER & entry[r].primary = p then
      n := n + 1;
    endif;
  end;
  return n;
end;

function BufferOf(p: RecordIndex): 0..FILL_BUFFERS;
begin
  for b: BufferIndex do
    if buffer[b].valid & buffer[b].entry = p then
      return b;
    endif;
  end;
  return FILL_BUFFERS;
end;

-- The fill-buffer entry of a record as it was before this edge.
function BufferBefore(p: RecordIndex): 0..FILL_BUFFERS;
begin
  for b: BufferIndex do
    if buffer_before[b].valid & buffer_before[b].entry = p then
      return b;
    endif;
  end;
  return FILL_BUFFERS;
end;

procedure ClearRecord(r: RecordIndex);
begin
  undefine entry[r];
  entry[r].kind := FREE;
end;

-- Frees a closed primary and its fill buffer once every beat has gone.
procedure Retire(p: RecordIndex);
var b: 0..FILL_BUFFERS;
begin
  if entry[p].kind = PRIMARY & entry[p].phase = CLOSED
     & (entry[p].noalloc | entry[p].written) then
    for r: RecordIndex do
      if entry[r].kind = WAITER & entry[r].primary = p & entry_before[r].kind = FREE
         & WaiterCount(p) = 1 then
        error "primary retires on the edge that a waiter joins it";
      endif;
    end;
  endif;
  if entry[p].kind = PRIMARY & entry[p].phase = CLOSED & WaiterCount(p) = 0
     & (entry[p].noalloc | entry[p].written) then
    b := BufferOf(p);
    if b = FILL_BUFFERS then
      error "closed primary has no fill buffer";
    endif;
    undefine buffer[b];
    buffer[b].valid := false;
    ClearRecord(p);
    credits := credits + 1;
  endif;
end;

procedure Beat(c: ClientIndex; id: RequestId; d: Line);
begin
  if !request[c][id].busy then
    error "beat for a request that is not outstanding";
  endif;
  if d != request[c][id].line then
    error "beat carries the wrong line";
  endif;
  undefine request[c][id];
  request[c][id].busy := false;
end;

-- Client 0 may have IDS requests outstanding and the others one each.
function FreeId(c: ClientIndex): 0..IDS;
begin
  for id: RequestId do
    if !request[c][id].busy & (c = 0 | id = 0) then
      return id;
    endif;
  end;
  return IDS;
end;

-- STAGES

-- Edge 8: the data register loads the line and the beat leaves for the client.
procedure EdgeEight(s: Slot);
var b: 0..FILL_BUFFERS;
    p: RecordIndex;
begin
  switch s.kind
  case LOOKUP:
    if s.result = HIT then
      Beat(s.client, s.id, s.data);
    endif;

  case FILL, REPLAY:
    p := s.primary;
    b := BufferBefore(p);
    if b = FILL_BUFFERS then
      error "fill buffer no longer holds the line at the data register";
    endif;
    Beat(s.client, s.id, buffer_before[b].data);
    if FREE_AT_DATA then
      if s.entry != p then
        ClearRecord(s.entry);
        credits := credits + 1;
      endif;
      Retire(p);
    endif;
  else
  endswitch;
end;

-- Edge 7: the data macro is read for a hit and written for a fill.
procedure EdgeSeven(var s: Slot);
var b: 0..FILL_BUFFERS;
begin
  switch s.kind
  case LOOKUP:
    if s.result = HIT then
      s.data := data[s.way];
    endif;
  case FILL:
    b := BufferBefore(s.entry);
    if b = FILL_BUFFERS then
      error "fill op with no fill buffer";
    endif;
    data[s.way] := buffer_before[b].data;
  else
  endswitch;
end;

-- Edge 6: tag compare and every table update of the op.
procedure EdgeSix(var s: Slot);
var v: WayBits;
    l: WayBits;
    k: WayRanks;
    o: WayClasses;
    m: RecordRef;
    f: RecordRef;
    hit: boolean;
    victim: 0..WAYS;
    r: RecordIndex;
    p: RecordIndex;
begin
  if s.kind = LOOKUP | s.kind = TAGWR then
    v := BYPASS_VALID ? valid : s.valid;
    o := BYPASS_VALID ? owner : s.owner;
    l := BYPASS_LOCK ? lock : s.lock;
    k := BYPASS_RANK ? rank : s.rank;
  endif;

  switch s.kind
  case LOOKUP:
    hit := false;
    for w: WayIndex do
      if v[w] & s.tag[w] = s.line then
        hit := true;
        s.way := w;
      endif;
    end;

    m := s.match;
    if BYPASS_CLOSE & m != NONE then
      if entry[m].kind != PRIMARY | entry[m].phase = CLOSED then
        m := NONE;
      endif;
    endif;
    if BYPASS_NEW_ENTRY & m = NONE then
      m := Match(s.line);
    endif;
    f := BYPASS_NEW_ENTRY ? FreeRecord() : s.free;

    if hit then
      s.result := HIT;
      rank := Touched(k, s.way);
      recency := Touched(recency, s.way);
      credits := credits + 1;
    elsif m != NONE then
      if entry[m].kind != PRIMARY | entry[m].line != s.line then
        error "lookup joins a record that holds another line";
      endif;
      if f = NONE | entry[f].kind != FREE then
        error "waiter takes a record that is in use";
      endif;
      s.result := JOINED;
      s.entry := f;
      entry[f].kind := WAITER;
      entry[f].client := s.client;
      entry[f].id := s.id;
      entry[f].primary := m;
      entry[f].queued := false;
    else
      for w: WayIndex do
        if valid[w] & tag[w] = s.line then
          error "lookup misses a line that the bank holds";
        endif;
      end;
      if f = NONE | entry[f].kind != FREE then
        error "primary takes a record that is in use";
      endif;
      victim := Victim(v, l, k, o, s.client);
      s.result := MISSED;
      s.entry := f;
      entry[f].kind := PRIMARY;
      entry[f].line := s.line;
      entry[f].client := s.client;
      entry[f].id := s.id;
      entry[f].phase := SENT;
      entry[f].written := false;
      entry[f].queued := false;
      entry[f].noalloc := victim = WAYS;
      if victim != WAYS then
        if lock[victim] then
          error "victim way is locked";
        endif;
        entry[f].way := victim;
        lock[victim] := true;
      endif;
      l1_pending[f] := true;
    endif;

  case FILL:
    if granted_count = 0 then
      error "fill slot with no granted op";
    endif;
    r := granted[0];
    if entry[r].kind != PRIMARY | entry[r].noalloc | entry[r].phase != DATA then
      error "fill slot for a record that holds no fill";
    endif;
    if entry[r].client != s.client then
      error "fill slot holds another client than its record";
    endif;
    s.entry := r;
    s.primary := r;
    s.id := entry[r].id;
    s.way := entry[r].way;
    s.result := SERVED;
    entry[r].phase := CLOSED;
    tagwr_entry := r;

  case TAGWR:
    if tagwr_entry = NONE then
      error "tag write with no fill ahead of it";
    endif;
    r := tagwr_entry;
    s.entry := r;
    s.way := entry[r].way;
    valid[s.way] := true;
    owner[s.way] := entry[r].client;
    lock[s.way] := false;
    rank := Touched(k, s.way);
    recency := Touched(recency, s.way);
    entry[r].written := true;
    tagwr_entry := NONE;
    if !FREE_AT_DATA then
      Retire(r);
    endif;

  case REPLAY:
    if granted_count = 0 then
      error "replay slot with no granted op";
    endif;
    r := granted[0];
    if entry[r].kind = FREE then
      error "replay slot for a free record";
    endif;
    if entry[r].client != s.client then
      error "replay slot holds another client than its record";
    endif;
    s.entry := r;
    s.id := entry[r].id;
    s.result := SERVED;
    if entry[r].kind = PRIMARY then
      s.primary := r;
      if !entry[r].noalloc | entry[r].phase != DATA then
        error "replay for a primary that is not a filled no-allocate miss";
      endif;
      entry[r].phase := CLOSED;
      if !FREE_AT_DATA then
        Retire(r);
      endif;
    else
      p := entry[r].primary;
      s.primary := p;
      if !FREE_AT_DATA then
        ClearRecord(r);
        credits := credits + 1;
        Retire(p);
      endif;
    endif;
  else
  endswitch;

  if s.kind = FILL | s.kind = REPLAY then
    for i: 0..RECORDS-2 do
      if i + 1 < granted_count then
        granted[i] := granted[i+1];
      endif;
    end;
    undefine granted[granted_count - 1];
    granted_count := granted_count - 1;
  endif;
end;

-- Edge 5: tag macro read, or the tag write of a TAGWR slot, and the table copies.
procedure EdgeFive(var s: Slot; ahead: Slot);
begin
  switch s.kind
  case LOOKUP:
    s.tag := tag;
    s.valid := valid;
    s.lock := lock;
    s.rank := rank;
    s.owner := owner;
    s.match := Match(s.line);
    s.free := FreeRecord();
  case FILL:
    s.tag := tag;
  case TAGWR:
    s.rank := rank;
    if TAG_WRITE_EARLY then
      if ahead.kind != FILL | granted_count = 0 then
        error "tag write without its fill one stage ahead";
      endif;
      tag := ahead.tag;
      tag[entry[granted[0]].way] := entry[granted[0]].line;
    endif;
  else
  endswitch;
end;

procedure ClearSlot(i: 2..7);
begin
  undefine slot[i];
  slot[i].kind := EMPTY;
end;

-- ONE CLOCK EDGE

-- Every stage reads the tables as they were before the edge. The stages are
-- therefore updated from the front of the pipeline to the back.
procedure Edge(lookup: boolean; c: ClientIndex; var line: Line; fill: FillChoice; go: boolean);
  var id: RequestId;
      b: 0..FILL_BUFFERS;
      r: RecordIndex;
      entering: Slot;
      leaving: Slot;
      grant_now: boolean;
      grant_next: boolean;
      sequencer_next: SequencerSlot;
      new_slot: Slot;
  begin
    buffer_before := buffer;
    entry_before := entry;

    -- TAG READ
    entering := slot[4];
    EdgeFive(entering, slot[5]);
    if !TAG_WRITE_EARLY & slot[5].kind = TAGWR then
      if slot[4].kind != EMPTY then
        error "tag write and tag read at one edge";
      endif;
      tag[entry[tagwr_entry].way] := entry[tagwr_entry].line;
    endif;

    -- OP REQUEST AND GRANT
    grant_now := op_grant;
    if grant_now then
      if !op_req.valid then
        error "op grant with no op requested";
      endif;
      r := op_req.entry;
      if entry[r].queued then
        error "op granted twice";
      endif;
      entry[r].queued := true;
      granted[granted_count] := r;
      granted_count := granted_count + 1;
    endif;

    -- SEQUENCER
    undefine sequencer_next;
    sequencer_next.valid := false;
    grant_next := false;
    if tagwr_next then
      sequencer_next.valid := true;
      sequencer_next.kind := TAGWR;
      tagwr_next := false;
    elsif go then
      sequencer_next.valid := true;
      sequencer_next.kind := op_req.kind;
      sequencer_next.client := op_req.client;
      grant_next := true;
      tagwr_next := op_req.kind = FILL;
    endif;

    if !OP_HOLD | grant_now | !op_req.valid then
      undefine op_req;
      op_req.valid := false;
      for q: RecordIndex do
        if !op_req.valid & entry[q].kind = PRIMARY & entry[q].phase = DATA
           & !entry[q].queued then
          op_req.valid := true;
          op_req.kind := entry[q].noalloc ? REPLAY : FILL;
          op_req.client := entry[q].client;
          op_req.entry := q;
        endif;
      end;
      for q: RecordIndex do
        if !op_req.valid & entry[q].kind = WAITER & !entry[q].queued
           & entry[entry[q].primary].queued then
          op_req.valid := true;
          op_req.kind := REPLAY;
          op_req.client := entry[q].client;
          op_req.entry := q;
        endif;
      end;
    endif;

    -- COMPARE, DATA MACRO, RETURN
    EdgeSix(slot[5]);
    EdgeSeven(slot[6]);

    b := FILL_BUFFERS;
    if fill != 0 then
      for i: BufferIndex do
        if !buffer[i].valid then
          b := i;
        endif;
      end;
    endif;
    leaving := slot[7];
    EdgeEight(leaving);

    -- FILL FROM THE L1
    if fill != 0 then
      r := fill - 1;
      if entry[r].kind != PRIMARY | entry[r].phase != SENT then
        error "fill for a record that awaits none";
      endif;
      if b = FILL_BUFFERS then
        error "fill buffer overrun";
      endif;
      buffer[b].valid := true;
      buffer[b].entry := r;
      buffer[b].data := entry[r].line;
      entry[r].phase := DATA;
      l1_pending[r] := false;
    endif;
    fill_buf_ready := exists i: BufferIndex do !buffer[i].valid end;

    -- ALLOCATION
    undefine new_slot;
    new_slot.kind := EMPTY;
    if sequencer.valid then
      new_slot.kind := sequencer.kind;
      if sequencer.kind != TAGWR then
        new_slot.client := sequencer.client;
      endif;
    elsif lookup then
      id := FreeId(c);
      new_slot.kind := LOOKUP;
      new_slot.client := c;
      new_slot.id := id;
      new_slot.line := line;
      request[c][id].busy := true;
      request[c][id].line := new_slot.line;
      credits := credits - 1;
    endif;

    slot[7] := slot[6];
    slot[6] := slot[5];
    slot[5] := entering;
    slot[4] := slot[3];
    slot[3] := slot[2];
    slot[2] := new_slot;
    sequencer := sequencer_next;
    op_grant := grant_next;
    undefine buffer_before;
    undefine entry_before;
  end;

function EdgeAllowed(fill: FillChoice; go: boolean): boolean;
begin
  return (fill = 0 | (fill_buf_ready & l1_pending[fill - 1]))
         & (!go | (op_req.valid & !tagwr_next & !(SEQUENCER_GAP & op_grant)));
end;

ruleset c: ClientIndex; l: Line; fill: FillChoice; go: boolean do
  rule "clock edge with a lookup"
    !sequencer.valid & credits > 0 & FreeId(c) != IDS & EdgeAllowed(fill, go)
  ==>
  var line: Line;
  begin
    line := l;
    Edge(true, c, line, fill, go);
  end;
end;

ruleset fill: FillChoice; go: boolean do
  rule "clock edge"
    EdgeAllowed(fill, go)
  ==>
  var line: Line;
  begin
    undefine line;
    Edge(false, 0, line, fill, go);
  end;
end;

-- START

startstate
begin
  for c: ClientIndex do
    for id: RequestId do
      undefine request[c][id];
      request[c][id].busy := false;
    end;
  end;
  credits := RECORDS;
  for i: 2..7 do
    ClearSlot(i);
  end;
  for w: WayIndex do
    undefine tag[w];
    valid[w] := false;
    lock[w] := false;
    rank[w] := w;
    recency[w] := w;
    owner[w] := 0;
    undefine data[w];
  end;
  for r: RecordIndex do
    ClearRecord(r);
    l1_pending[r] := false;
  end;
  for b: BufferIndex do
    undefine buffer[b];
    buffer[b].valid := false;
  end;
  fill_buf_ready := true;
  undefine buffer_before;
  undefine entry_before;
  undefine op_req;
  op_req.valid := false;
  granted_count := 0;
  undefine granted;
  tagwr_entry := NONE;
  undefine sequencer;
  sequencer.valid := false;
  op_grant := false;
  tagwr_next := false;
end;

-- PROPERTIES

function CreditsHeld(): 0..2*RECORDS;
var n: 0..2*RECORDS;
begin
  n := 0;
  for i: 2..5 do
    if slot[i].kind = LOOKUP then
      n := n + 1;
    endif;
  end;
  for r: RecordIndex do
    if entry[r].kind != FREE then
      n := n + 1;
    endif;
  end;
  return n;
end;

invariant "credits are conserved"
  credits + CreditsHeld() = RECORDS;

invariant "LRU ranks follow the order of use"
  forall w: WayIndex do rank[w] = recency[w] end;

invariant "a locked way belongs to an open allocating primary"
  forall w: WayIndex do
    lock[w] ->
      exists r: RecordIndex do
        entry[r].kind = PRIMARY & !entry[r].noalloc & !entry[r].written & entry[r].way = w
      end
  end;

invariant "a line sits in one way at most"
  forall v: WayIndex do forall w: WayIndex do
    (v != w & valid[v] & valid[w]) -> tag[v] != tag[w]
  end end;

invariant "a line has one open primary at most"
  forall q: RecordIndex do forall r: RecordIndex do
    (q != r & entry[q].kind = PRIMARY & entry[r].kind = PRIMARY
     & entry[q].phase != CLOSED & entry[r].phase != CLOSED)
    -> entry[q].line != entry[r].line
  end end;

invariant "a waiter belongs to a primary"
  forall r: RecordIndex do
    entry[r].kind = WAITER -> entry[entry[r].primary].kind = PRIMARY
  end;

liveness "every outstanding request can finish"
  forall c: ClientIndex do forall id: RequestId do
    !request[c][id].busy
  end end;

cover "two waiters on one primary"
  exists p: RecordIndex do WaiterCount(p) = 2 end;

cover "a filled no-allocate miss"
  exists r: RecordIndex do
    entry[r].kind = PRIMARY & entry[r].noalloc & entry[r].phase = DATA
  end;

cover "a waiter on a no-allocate miss"
  exists r: RecordIndex do
    entry[r].kind = WAITER & entry[entry[r].primary].noalloc
  end;

cover "a hit on a way whose new line is pending"
  slot[6].kind = LOOKUP & slot[6].result = HIT & lock[slot[6].way];
