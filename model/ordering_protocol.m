const
  CONTEXTS: 2;
  SOURCES: 2;
  QUEUES: 2;
  CORES: 1;
  DEPTH: 2;
  SLOTS: 3;
  SEQ_SPACE: 4;
  LIMIT_MAX: 1;

  -- set false to let a last write commit into a full fifo
  COMMIT_WAIT: true;

type
  context_t: scalarset(CONTEXTS);
  source_t: scalarset(SOURCES);
  queue_t: scalarset(QUEUES);
  core_t: scalarset(CORES);
  slot_t: scalarset(SLOTS);
  seq_t: 0..SEQ_SPACE-1;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  credit_t: 0..LIMIT_MAX;

  item_kind_t: enum { HEAD, INVALID, LAST, CUT };

  -- one beat on the ingress stream, held until ingress takes it
  item_t: record
    valid: boolean;
    kind: item_kind_t;
    context: context_t;
    source: source_t;
    queue: queue_t;
    core: core_t;
  end;

  message_t: record
    open: boolean;
    source: source_t;
    queue: queue_t;
    core: core_t;
    slot: slot_t;
  end;

  descriptor_t: record
    source: source_t;
    core: core_t;
    slot: slot_t;
    seq: seq_t;
    ready: boolean;
  end;

  enqueue_t: record
    valid: boolean;
    queue: queue_t;
    descriptor: descriptor_t;
  end;

  fifo_t: record
    count: depth_t;
    reserved: depth_t;
    entry: array [position_t] of descriptor_t;
  end;

  stored_t: record
    used: boolean;
    source: source_t;
    core: core_t;
  end;

  read_t: record
    valid: boolean;
    queue: queue_t;
    descriptor: descriptor_t;
  end;

  credit_return_t: record
    valid: boolean;
    core: core_t;
    count: credit_t;
  end;

var
  -- transport side
  stream: item_t;
  sent_open: array [context_t] of boolean;

  -- ingress
  ingress: array [context_t] of message_t;

  -- ordering
  issue: array [source_t] of seq_t;
  release: array [source_t] of seq_t;
  enqueue: enqueue_t;

  -- queues and banks
  fifo: array [queue_t] of fifo_t;
  bank: array [queue_t] of array [slot_t] of stored_t;

  -- dispatcher
  reading: read_t;
  limit: array [core_t] of credit_t;
  in_use: array [core_t] of credit_t;

  -- host side
  held: array [core_t] of credit_t;
  expected: array [source_t] of seq_t;
  credit_return: credit_return_t;

function next_seq(value: seq_t): seq_t;
begin
  return (value + 1) % SEQ_SPACE;
end;

function free_entry(q: queue_t): boolean;
begin
  return fifo[q].count + fifo[q].reserved < DEPTH;
end;

function slot_owners(q: queue_t; s: slot_t): 0..CONTEXTS+DEPTH+2;
var
  n: 0..CONTEXTS+DEPTH+2;
begin
  n := 0;
  for c: context_t do
    if ingress[c].open & ingress[c].queue = q & ingress[c].slot = s then
      n := n + 1;
    end;
  end;
  if enqueue.valid & enqueue.queue = q & enqueue.descriptor.slot = s then
    n := n + 1;
  end;
  if reading.valid & reading.queue = q & reading.descriptor.slot = s then
    n := n + 1;
  end;
  for j: position_t do
    if j < fifo[q].count & fifo[q].entry[j].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_item(var i: item_t);
begin
  i.valid := false;
  undefine i.kind;
  undefine i.context;
  undefine i.source;
  undefine i.queue;
  undefine i.core;
end;

procedure clear_message(var m: message_t);
begin
  m.open := false;
  undefine m.source;
  undefine m.queue;
  undefine m.core;
  undefine m.slot;
end;

procedure clear_stored(var b: stored_t);
begin
  b.used := false;
  undefine b.source;
  undefine b.core;
end;

-- transport: one beat at a time, and a stalled beat blocks every context

ruleset c: context_t; s: source_t; q: queue_t; k: core_t do
  rule "send header"
    !stream.valid & !sent_open[c]
  ==>
  begin
    stream.valid := true;
    stream.kind := HEAD;
    stream.context := c;
    stream.source := s;
    stream.queue := q;
    stream.core := k;
    sent_open[c] := true;
  end;
end;

-- a header whose table entry is invalid is dropped before allocation

ruleset c: context_t do
  rule "send invalid header"
    !stream.valid & !sent_open[c]
  ==>
  begin
    stream.valid := true;
    stream.kind := INVALID;
    stream.context := c;
  end;
end;

ruleset c: context_t; cut: boolean do
  rule "send last beat"
    !stream.valid & sent_open[c]
  ==>
  begin
    stream.valid := true;
    stream.kind := (cut ? CUT : LAST);
    stream.context := c;
    sent_open[c] := false;
  end;
end;

-- ingress

-- a header may take any free slot, which covers the round robin order

ruleset s: slot_t do
  rule "ingress header"
    stream.valid & stream.kind = HEAD
    & (ingress[stream.context].open | !bank[stream.queue][s].used)
  ==>
  var
    q: queue_t;
  begin
    assert !ingress[stream.context].open "header inside an open message";
    q := stream.queue;
    bank[q][s].used := true;
    bank[q][s].source := stream.source;
    bank[q][s].core := stream.core;
    ingress[stream.context].open := true;
    ingress[stream.context].source := stream.source;
    ingress[stream.context].queue := q;
    ingress[stream.context].core := stream.core;
    ingress[stream.context].slot := s;
    clear_item(stream);
  end;
end;

rule "ingress invalid entry"
  stream.valid & stream.kind = INVALID
==>
begin
  assert !ingress[stream.context].open "header inside an open message";
  clear_item(stream);
end;

-- the last write commits and takes a fifo entry, or waits and holds the stream

rule "ingress last beat"
  stream.valid & stream.kind = LAST
  & (!ingress[stream.context].open
     | (!enqueue.valid & (!COMMIT_WAIT | free_entry(ingress[stream.context].queue))))
==>
var
  s: source_t;
  q: queue_t;
begin
  assert ingress[stream.context].open "last beat without a message";
  s := ingress[stream.context].source;
  q := ingress[stream.context].queue;
  fifo[q].reserved := fifo[q].reserved + 1;
  enqueue.valid := true;
  enqueue.queue := q;
  enqueue.descriptor.source := s;
  enqueue.descriptor.core := ingress[stream.context].core;
  enqueue.descriptor.slot := ingress[stream.context].slot;
  enqueue.descriptor.seq := issue[s];
  enqueue.descriptor.ready := issue[s] = release[s];
  issue[s] := next_seq(issue[s]);
  clear_message(ingress[stream.context]);
  clear_item(stream);
end;

rule "ingress truncated"
  stream.valid & stream.kind = CUT
==>
var
  q: queue_t;
begin
  assert ingress[stream.context].open "cut without a message";
  q := ingress[stream.context].queue;
  assert bank[q][ingress[stream.context].slot].used "free of a free slot";
  clear_stored(bank[q][ingress[stream.context].slot]);
  clear_message(ingress[stream.context]);
  clear_item(stream);
end;

-- queue takes the descriptor into its reserved entry

rule "queue enqueue"
  enqueue.valid
==>
var
  q: queue_t;
begin
  q := enqueue.queue;
  assert fifo[q].reserved > 0 "descriptor without a reserved entry";
  assert fifo[q].count < DEPTH "descriptor into a full fifo";
  fifo[q].entry[fifo[q].count] := enqueue.descriptor;
  fifo[q].count := fifo[q].count + 1;
  fifo[q].reserved := fifo[q].reserved - 1;
  enqueue.valid := false;
  undefine enqueue.queue;
  undefine enqueue.descriptor;
end;

-- grant: pop, spend a credit and broadcast the release

ruleset q: queue_t do
  rule "grant"
    fifo[q].count > 0 & fifo[q].entry[0].ready
    & in_use[fifo[q].entry[0].core] < limit[fifo[q].entry[0].core]
    & !reading.valid
  ==>
  var
    head: descriptor_t;
    value: seq_t;
  begin
    head := fifo[q].entry[0];
    assert head.seq = release[head.source] "grant of a message that is not next";
    value := next_seq(head.seq);
    release[head.source] := value;
    in_use[head.core] := in_use[head.core] + 1;

    for i: queue_t do
      for j: position_t do
        if j < fifo[i].count & fifo[i].entry[j].source = head.source & fifo[i].entry[j].seq = value then
          assert !fifo[i].entry[j].ready "release of a ready entry";
          fifo[i].entry[j].ready := true;
        end;
      end;
    end;
    if enqueue.valid & enqueue.descriptor.source = head.source & enqueue.descriptor.seq = value then
      assert !enqueue.descriptor.ready "release of a ready descriptor";
      enqueue.descriptor.ready := true;
    end;

    for j: position_t do
      if j + 1 < fifo[q].count then
        fifo[q].entry[j] := fifo[q].entry[j + 1];
      end;
    end;
    fifo[q].count := fifo[q].count - 1;
    undefine fifo[q].entry[fifo[q].count];

    reading.valid := true;
    reading.queue := q;
    reading.descriptor := head;
  end;
end;

-- the read ends: the slot is freed and the host takes the packet

rule "dispatch"
  reading.valid
==>
var
  b: stored_t;
  d: descriptor_t;
begin
  d := reading.descriptor;
  b := bank[reading.queue][d.slot];
  assert b.used "read of a free slot";
  assert b.source = d.source & b.core = d.core "slot holds another message";
  clear_stored(bank[reading.queue][d.slot]);
  reading.valid := false;
  undefine reading.queue;
  undefine reading.descriptor;

  assert d.seq = expected[d.source] "packet out of order for its source";
  assert held[d.core] < LIMIT_MAX "packet beyond the core's credits";
  expected[d.source] := next_seq(expected[d.source]);
  held[d.core] := held[d.core] + 1;
end;

-- host side

ruleset k: core_t; n: credit_t do
  rule "host credit return"
    !credit_return.valid & n > 0 & n <= held[k]
  ==>
  begin
    held[k] := held[k] - n;
    credit_return.valid := true;
    credit_return.core := k;
    credit_return.count := n;
  end;
end;

rule "credit return"
  credit_return.valid
==>
begin
  assert credit_return.count <= in_use[credit_return.core] "credit return above in use";
  in_use[credit_return.core] := in_use[credit_return.core] - credit_return.count;
  credit_return.valid := false;
  undefine credit_return.core;
  undefine credit_return.count;
end;

-- control writes a credit limit

ruleset k: core_t; v: credit_t do
  rule "limit write"
    limit[k] != v
  ==>
  begin
    limit[k] := v;
  end;
end;

startstate
begin
  clear_item(stream);
  for c: context_t do
    sent_open[c] := false;
    clear_message(ingress[c]);
  end;
  for s: source_t do
    issue[s] := 0;
    release[s] := 0;
    expected[s] := 0;
  end;
  enqueue.valid := false;
  undefine enqueue.queue;
  undefine enqueue.descriptor;
  for q: queue_t do
    fifo[q].count := 0;
    fifo[q].reserved := 0;
    undefine fifo[q].entry;
    for s: slot_t do
      clear_stored(bank[q][s]);
    end;
  end;
  reading.valid := false;
  undefine reading.queue;
  undefine reading.descriptor;
  for k: core_t do
    limit[k] := 0;
    in_use[k] := 0;
    held[k] := 0;
  end;
  credit_return.valid := false;
  undefine credit_return.core;
  undefine credit_return.count;
end;

-- credits: the count in use equals what the host holds or is still to receive or return

invariant "credits exact"
  forall k: core_t do
    in_use[k] =
      held[k]
      + (credit_return.valid & credit_return.core = k ? credit_return.count : 0)
      + (reading.valid & reading.descriptor.core = k ? 1 : 0)
  end;

-- ownership: every fifo entry is held by a committed message, in ordering or in the fifo,
-- and every used slot by exactly one message

invariant "reservations"
  forall q: queue_t do
    fifo[q].count + fifo[q].reserved <= DEPTH
    & fifo[q].reserved = (enqueue.valid & enqueue.queue = q ? 1 : 0)
  end;

invariant "slots"
  forall q: queue_t do
    forall s: slot_t do
      slot_owners(q, s) = (bank[q][s].used ? 1 : 0)
    end
  end;

-- deadlock: from every state the block can drain and the host can return every credit

liveness "drains"
  !stream.valid & !enqueue.valid & !reading.valid
  & forall q: queue_t do fifo[q].count = 0 & fifo[q].reserved = 0 end
  & forall k: core_t do in_use[k] = 0 end;
