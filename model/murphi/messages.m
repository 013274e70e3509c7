const
  CLIENTS: 1;
  IDS: 4;                 -- outstanding requests of the client
  LINES: 3;               -- line addresses, all in one set of one bank
  WAYS: 2;
  RECORDS: 3;             -- miss-table records, and so the bank's credits
  CHANNEL_DEPTH: 3;       -- ops granted but not yet at tag compare
  BOGUS_FILLS: 1;         -- fills from the L1 that name no outstanding miss

  -- Both switches are true in the design. Setting one false shows the hazard.
  RETIRE_ON_TAG_WRITE: true; -- a primary retires on its tag write, not on the way lock
  STRAY_FILL_HELD: true;     -- leave out a stray fill that races a new miss of its entry

type
  ClientIndex: scalarset(CLIENTS);
  RequestId: scalarset(IDS);
  Line: 0..LINES-1;
  Data: 0..LINES;         -- LINES stands for data of no line
  WayIndex: 0..WAYS-1;
  Rank: 0..WAYS-1;
  RecordIndex: 0..RECORDS-1;
  Credit: 0..RECORDS;

  OpKind: enum { LOOKUP, FILL, TAGWR, REPLAY };
  RecordKind: enum { FREE, PRIMARY, WAITER };
  Phase: enum { UNSENT, SENT, DATA, CLOSED };

  Request: record
    busy: boolean;
    granted: boolean;
    line: Line;
  end;

  Op: record
    kind: OpKind;
    client: ClientIndex;
    id: RequestId;
    line: Line;
    entry: RecordIndex;   -- fill and replay ops only
  end;

  Way: record
    valid: boolean;
    line: Line;
    data: Data;
    lock: boolean;
  end;

  MissRecord: record
    kind: RecordKind;
    line: Line;
    client: ClientIndex;
    id: RequestId;
    noalloc: boolean;
    way: WayIndex;
    phase: Phase;         -- primary only
    fill_granted: boolean;
    written: boolean;     -- tag write done
    primary: RecordIndex; -- waiter only
    replay_granted: boolean;
  end;

  MissRegister: record
    valid: boolean;
    entry: RecordIndex;
    line: Line;
  end;

  Fill: record
    valid: boolean;
    entry: RecordIndex;
    data: Data;
    stray: boolean;
  end;

  L1Entry: record
    pending: boolean;
    line: Line;
  end;

var
  request: array [ClientIndex] of array [RequestId] of Request;
  credits: Credit;
  channel_count: 0..CHANNEL_DEPTH;
  channel: array [0..CHANNEL_DEPTH-1] of Op;
  way: array [WayIndex] of Way;
  rank: array [WayIndex] of Rank;
  entry: array [RecordIndex] of MissRecord;
  miss_register: MissRegister;
  l1: array [RecordIndex] of L1Entry;
  receiver: Fill;
  fill_buffer: Fill;
  bogus_left: 0..BOGUS_FILLS;

-- HELPERS

procedure ClearRecord(r: RecordIndex);
begin
  undefine entry[r];
  entry[r].kind := FREE;
end;

procedure ClearOp(i: 0..CHANNEL_DEPTH-1);
begin
  undefine channel[i];
end;

procedure PushLookup(c: ClientIndex; id: RequestId; l: Line);
begin
  assert channel_count < CHANNEL_DEPTH "channel overflow";
  channel[channel_count].kind := LOOKUP;
  channel[channel_count].client := c;
  channel[channel_count].id := id;
  channel[channel_count].line := l;
  channel_count := channel_count + 1;
end;

procedure PushOp(kind: OpKind; r: RecordIndex);
begin
  assert channel_count < CHANNEL_DEPTH "channel overflow";
  channel[channel_count].kind := kind;
  channel[channel_count].entry := r;
  channel_count := channel_count + 1;
end;

procedure Pop();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < channel_count then
      channel[i] := channel[i+1];
    endif;
  end;
  ClearOp(channel_count - 1);
  channel_count := channel_count - 1;
end;

procedure Beat(c: ClientIndex; id: RequestId; d: Data);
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

procedure Touch(w: WayIndex);
begin
  for v: WayIndex do
    if rank[v] < rank[w] then
      rank[v] := rank[v] + 1;
    endif;
  end;
  rank[w] := 0;
end;

function FreeRecord(): RecordIndex;
begin
  for r: RecordIndex do
    if entry[r].kind = FREE then
      return r;
    endif;
  end;
  error "lookup holds a credit but no record is free";
  return 0;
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

-- Frees a closed primary whose own beat and every waiter's beat have gone.
procedure Retire(p: RecordIndex);
begin
  if entry[p].phase = CLOSED & WaiterCount(p) = 0
     & (entry[p].noalloc
        | (RETIRE_ON_TAG_WRITE & entry[p].written)
        | (!RETIRE_ON_TAG_WRITE & !way[entry[p].way].lock)) then
    ClearRecord(p);
    credits := credits + 1;
    undefine fill_buffer;
    fill_buffer.valid := false;
  endif;
end;

-- CLIENTS AND ALLOCATOR

-- Requests of one client are granted in any order, because the port returns
-- beats in any order and the queue order adds no property to check here.
ruleset c: ClientIndex; id: RequestId; l: Line do
  rule "client sends request"
    !request[c][id].busy
  ==>
  begin
    request[c][id].busy := true;
    request[c][id].granted := false;
    request[c][id].line := l;
  end;
end;

ruleset c: ClientIndex; id: RequestId do
  rule "allocator grants lookup"
    request[c][id].busy & !request[c][id].granted
    & credits > 0 & channel_count < CHANNEL_DEPTH
  ==>
  begin
    PushLookup(c, id, request[c][id].line);
    request[c][id].granted := true;
    credits := credits - 1;
  end;
end;

-- SEQUENCER

ruleset r: RecordIndex do
  rule "sequencer grants fill op"
    entry[r].kind = PRIMARY & entry[r].phase = DATA & !entry[r].fill_granted
    & channel_count + (entry[r].noalloc ? 1 : 2) <= CHANNEL_DEPTH
  ==>
  begin
    entry[r].fill_granted := true;
    if entry[r].noalloc then
      PushOp(REPLAY, r);
    else
      PushOp(FILL, r);
      PushOp(TAGWR, r);
    endif;
  end;

  rule "sequencer grants replay op"
    entry[r].kind = WAITER & !entry[r].replay_granted
    & entry[entry[r].primary].fill_granted
    & channel_count < CHANNEL_DEPTH
  ==>
  begin
    entry[r].replay_granted := true;
    PushOp(REPLAY, r);
  end;
end;

-- BANK AT TAG COMPARE

rule "bank takes op"
  channel_count > 0
==>
var op: Op;
    hit: boolean;
    hit_way: WayIndex;
    open: boolean;
    open_entry: RecordIndex;
    r: RecordIndex;
    p: RecordIndex;
    victim_found: boolean;
    victim: WayIndex;
begin
  op := channel[0];
  Pop();

  switch op.kind
  case LOOKUP:
    hit := false;
    for w: WayIndex do
      if way[w].valid & way[w].line = op.line then
        hit := true;
        hit_way := w;
      endif;
    end;
    open := false;
    for e: RecordIndex do
      if entry[e].kind = PRIMARY & entry[e].phase != CLOSED & entry[e].line = op.line then
        open := true;
        open_entry := e;
      endif;
    end;

    if hit then
      Touch(hit_way);
      credits := credits + 1;
      Beat(op.client, op.id, way[hit_way].data);
    elsif open then
      r := FreeRecord();
      entry[r].kind := WAITER;
      entry[r].client := op.client;
      entry[r].id := op.id;
      entry[r].primary := open_entry;
      entry[r].replay_granted := false;
    else
      victim_found := false;
      for w: WayIndex do
        if !victim_found & !way[w].valid & !way[w].lock then
          victim_found := true;
          victim := w;
        endif;
      end;
      if !victim_found then
        for w: WayIndex do
          if !way[w].lock & (!victim_found | rank[w] > rank[victim]) then
            victim_found := true;
            victim := w;
          endif;
        end;
      endif;
      r := FreeRecord();
      entry[r].kind := PRIMARY;
      entry[r].line := op.line;
      entry[r].client := op.client;
      entry[r].id := op.id;
      entry[r].noalloc := !victim_found;
      entry[r].phase := UNSENT;
      entry[r].fill_granted := false;
      entry[r].written := false;
      if victim_found then
        entry[r].way := victim;
        way[victim].lock := true;
      endif;
    endif;

  case FILL:
    r := op.entry;
    if entry[r].kind != PRIMARY | entry[r].phase != DATA | entry[r].noalloc
       | !fill_buffer.valid | fill_buffer.entry != r then
      error "fill op for an entry that holds no fill";
    endif;
    entry[r].phase := CLOSED;
    way[entry[r].way].data := fill_buffer.data;
    Beat(entry[r].client, entry[r].id, fill_buffer.data);

  case TAGWR:
    r := op.entry;
    if entry[r].kind != PRIMARY | entry[r].phase != CLOSED | entry[r].noalloc
       | !way[entry[r].way].lock then
      error "tag write for an entry that is not closing";
    endif;
    way[entry[r].way].line := entry[r].line;
    way[entry[r].way].valid := true;
    way[entry[r].way].lock := false;
    entry[r].written := true;
    Touch(entry[r].way);
    Retire(r);

  case REPLAY:
    r := op.entry;
    if !fill_buffer.valid then
      error "replay with an empty fill buffer";
    endif;
    if entry[r].kind = PRIMARY then
      if !entry[r].noalloc | entry[r].phase != DATA | fill_buffer.entry != r then
        error "replay for a primary that is not a filled no-allocate miss";
      endif;
      entry[r].phase := CLOSED;
      Beat(entry[r].client, entry[r].id, fill_buffer.data);
      Retire(r);
    elsif entry[r].kind = WAITER then
      p := entry[r].primary;
      if fill_buffer.entry != p then
        error "replay for a waiter of another entry";
      endif;
      Beat(entry[r].client, entry[r].id, fill_buffer.data);
      ClearRecord(r);
      credits := credits + 1;
      Retire(p);
    else
      error "replay for a free record";
    endif;
  endswitch;
end;

-- MISS ARBITER AND L1

ruleset r: RecordIndex do
  -- The miss tag has no sequence number, so a stray fill that is still in the
  -- receiver when its entry sends a new miss cannot be told from the real one.
  -- That race is left out here.
  rule "arbiter takes miss request"
    !miss_register.valid & entry[r].kind = PRIMARY & entry[r].phase = UNSENT
    & !(STRAY_FILL_HELD & receiver.valid & receiver.stray & receiver.entry = r)
  ==>
  begin
    entry[r].phase := SENT;
    miss_register.valid := true;
    miss_register.entry := r;
    miss_register.line := entry[r].line;
  end;
end;

rule "L1 accepts miss"
  miss_register.valid
==>
begin
  if l1[miss_register.entry].pending then
    error "miss tag reused while the L1 still holds it";
  endif;
  l1[miss_register.entry].pending := true;
  l1[miss_register.entry].line := miss_register.line;
  undefine miss_register;
  miss_register.valid := false;
end;

ruleset r: RecordIndex do
  rule "L1 returns fill"
    l1[r].pending & !receiver.valid
  ==>
  begin
    receiver.valid := true;
    receiver.entry := r;
    receiver.data := l1[r].line;
    receiver.stray := false;
    undefine l1[r];
    l1[r].pending := false;
  end;

  rule "L1 returns fill that names no outstanding miss"
    bogus_left > 0 & !receiver.valid & !l1[r].pending
    & !(miss_register.valid & miss_register.entry = r)
    & !(entry[r].kind = PRIMARY & entry[r].phase = SENT)
  ==>
  begin
    bogus_left := bogus_left - 1;
    receiver.valid := true;
    receiver.entry := r;
    receiver.data := LINES;
    receiver.stray := true;
  end;
end;

-- FILL RECEIVER TO FILL BUFFER

rule "bank drops fill"
  receiver.valid
  & !(entry[receiver.entry].kind = PRIMARY & entry[receiver.entry].phase = SENT)
==>
begin
  undefine receiver;
  receiver.valid := false;
end;

rule "bank takes fill"
  receiver.valid & !fill_buffer.valid
  & entry[receiver.entry].kind = PRIMARY & entry[receiver.entry].phase = SENT
==>
begin
  fill_buffer := receiver;
  undefine fill_buffer.stray;
  entry[receiver.entry].phase := DATA;
  undefine receiver;
  receiver.valid := false;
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
  channel_count := 0;
  undefine channel;
  for w: WayIndex do
    undefine way[w];
    way[w].valid := false;
    way[w].lock := false;
    rank[w] := w;
  end;
  for r: RecordIndex do
    ClearRecord(r);
    undefine l1[r];
    l1[r].pending := false;
  end;
  undefine miss_register;
  miss_register.valid := false;
  undefine receiver;
  receiver.valid := false;
  undefine fill_buffer;
  fill_buffer.valid := false;
  bogus_left := BOGUS_FILLS;
end;

-- PROPERTIES

function CreditsHeld(): 0..RECORDS+CHANNEL_DEPTH;
var n: 0..RECORDS+CHANNEL_DEPTH;
begin
  n := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel_count & channel[i].kind = LOOKUP then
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

invariant "a locked way belongs to an open allocating primary"
  forall w: WayIndex do
    way[w].lock ->
      exists r: RecordIndex do
        entry[r].kind = PRIMARY & !entry[r].noalloc & entry[r].way = w
      end
  end;

invariant "a line sits in one way at most"
  forall v: WayIndex do forall w: WayIndex do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  end end;

invariant "a line has one open primary at most"
  forall q: RecordIndex do forall r: RecordIndex do
    (q != r & entry[q].kind = PRIMARY & entry[r].kind = PRIMARY
     & entry[q].phase != CLOSED & entry[r].phase != CLOSED)
    -> entry[q].line != entry[r].line
  end end;

liveness "every outstanding request can finish"
  forall c: ClientIndex do forall id: RequestId do
    !request[c][id].busy
  end end;
