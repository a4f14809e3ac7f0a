const
  SOURCES: 2;
  QUEUES: 2;
  CONTEXTS: 2;
  DEPTH: 2;
  SLOTS: 4;
  SEQ_SPACE: 4;

  -- set false to check that each bypass is needed
  ISSUE_BYPASS: true;
  RELEASE_LAST_BYPASS: true;
  RELEASE_THIS_BYPASS: true;
  STAGE_BROADCAST: true;

  -- set false to let a last write commit into a full fifo
  COMMIT_WAIT: true;

type
  source_t: 0..SOURCES-1;
  queue_t: 0..QUEUES-1;
  context_t: 0..CONTEXTS-1;
  seq_t: 0..SEQ_SPACE-1;
  count_t: 0..DEPTH;
  slot_count_t: 0..SLOTS;
  position_t: 0..DEPTH-1;
  flight_t: 0..QUEUES*DEPTH;

  phase_t: enum { IDLE, HEADED, ALLOCATED };

  message_t: record
    phase: phase_t;
    source: source_t;
    queue: queue_t;
  end;

  lookup_t: record
    valid: boolean;
    context: context_t;
    issue: seq_t;
    release: seq_t;
  end;

  write_t: record
    valid: boolean;
    source: source_t;
    value: seq_t;
  end;

  descriptor_t: record
    source: source_t;
    seq: seq_t;
    ready: boolean;
  end;

  stage_t: record
    valid: boolean;
    queue: queue_t;
    descriptor: descriptor_t;
  end;

  fifo_t: record
    count: count_t;
    reserved: count_t;
    entry: array [position_t] of descriptor_t;
  end;

var
  front: array [context_t] of message_t;
  o0: lookup_t;
  o2: stage_t;
  issue_file: array [source_t] of seq_t;
  release_file: array [source_t] of seq_t;
  issue_write: write_t;
  release_write: write_t;
  fifo: array [queue_t] of fifo_t;
  slots_used: array [queue_t] of slot_count_t;

  -- reference state, not part of the design
  next_release: array [source_t] of seq_t;
  in_flight: array [source_t] of flight_t;

function next_seq(value: seq_t): seq_t;
begin
  return (value + 1) % SEQ_SPACE;
end;

function free_entry(q: queue_t): boolean;
begin
  return fifo[q].count + fifo[q].reserved < DEPTH;
end;

function slot_owners(q: queue_t): 0..CONTEXTS+DEPTH+1;
var
  n: 0..CONTEXTS+DEPTH+1;
begin
  n := fifo[q].count;
  if o2.valid & o2.queue = q then
    n := n + 1;
  end;
  for c: context_t do
    if front[c].phase = ALLOCATED & front[c].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function holding(s: source_t): flight_t;
var
  n: flight_t;
begin
  n := 0;
  if o2.valid & o2.descriptor.source = s then
    n := n + 1;
  end;
  for q: queue_t do
    for j: position_t do
      if j < fifo[q].count & fifo[q].entry[j].source = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.source;
  undefine w.value;
end;

procedure clear_message(var m: message_t);
begin
  m.phase := IDLE;
  undefine m.source;
  undefine m.queue;
end;

procedure apply_broadcast(var d: descriptor_t; b: write_t);
begin
  if b.valid & d.source = b.source & d.seq = b.value then
    assert !d.ready "release broadcast to an entry that is already ready";
    d.ready := true;
  end;
end;

-- front end: a header is found, or a message is dropped

ruleset c: context_t; s: source_t; q: queue_t do
  rule "header"
    front[c].phase = IDLE & !(o0.valid & o0.context = c)
  ==>
  begin
    front[c].phase := HEADED;
    front[c].source := s;
    front[c].queue := q;
  end;
end;

ruleset c: context_t do
  rule "invalid entry"
    front[c].phase = HEADED & !(o0.valid & o0.context = c)
  ==>
  begin
    clear_message(front[c]);
  end;

  rule "truncated"
    front[c].phase = ALLOCATED & !(o0.valid & o0.context = c)
  ==>
  begin
    slots_used[front[c].queue] := slots_used[front[c].queue] - 1;
    clear_message(front[c]);
  end;
end;

-- one clock cycle
-- a grant of QUEUES is no grant, and a launch or allocation of CONTEXTS is none

ruleset grant: 0..QUEUES; commit: boolean; launch: 0..CONTEXTS; allocate: 0..CONTEXTS do
  rule "cycle"
    (grant = QUEUES | (fifo[grant].count > 0 & fifo[grant].entry[0].ready))
    & (allocate = CONTEXTS | (front[allocate].phase = HEADED & slots_used[front[allocate].queue] < SLOTS))
    & (!commit | (o0.valid & (front[o0.context].phase = ALLOCATED | allocate = o0.context)
                  & (!COMMIT_WAIT | free_entry(front[o0.context].queue))))
    & (launch = CONTEXTS | (front[launch].phase != IDLE & !(commit & o0.context = launch)))
  ==>
  var
    broadcast: write_t;
    next_issue_write: write_t;
    next_o0: lookup_t;
    next_o2: stage_t;
    seq: seq_t;
    release: seq_t;
    s: source_t;
    q: queue_t;
  begin
    -- grant and release broadcast
    clear_write(broadcast);
    if grant != QUEUES then
      s := fifo[grant].entry[0].source;
      assert fifo[grant].entry[0].seq = next_release[s] "dispatch out of issue order";
      broadcast.valid := true;
      broadcast.source := s;
      broadcast.value := next_seq(fifo[grant].entry[0].seq);
      next_release[s] := next_seq(next_release[s]);
      in_flight[s] := in_flight[s] - 1;
      slots_used[grant] := slots_used[grant] - 1;
    end;

    -- O0 reads the files before this cycle's writes land
    next_o0.valid := false;
    undefine next_o0.context;
    undefine next_o0.issue;
    undefine next_o0.release;
    if launch != CONTEXTS then
      next_o0.valid := true;
      next_o0.context := launch;
      next_o0.issue := issue_file[front[launch].source];
      next_o0.release := release_file[front[launch].source];
    end;

    -- allocation takes a slot
    if allocate != CONTEXTS then
      front[allocate].phase := ALLOCATED;
      q := front[allocate].queue;
      slots_used[q] := slots_used[q] + 1;
    end;

    -- O1, with the commit taking a fifo entry
    clear_write(next_issue_write);
    next_o2.valid := false;
    undefine next_o2.queue;
    undefine next_o2.descriptor;
    if commit then
      s := front[o0.context].source;
      seq := o0.issue;
      if ISSUE_BYPASS & issue_write.valid & issue_write.source = s then
        seq := issue_write.value;
      end;
      release := o0.release;
      if RELEASE_LAST_BYPASS & release_write.valid & release_write.source = s then
        release := release_write.value;
      end;
      if RELEASE_THIS_BYPASS & broadcast.valid & broadcast.source = s then
        release := broadcast.value;
      end;
      assert seq = (next_release[s] + in_flight[s]) % SEQ_SPACE "sequence number not in completion order";
      in_flight[s] := in_flight[s] + 1;
      next_issue_write.valid := true;
      next_issue_write.source := s;
      next_issue_write.value := next_seq(seq);
      q := front[o0.context].queue;
      fifo[q].reserved := fifo[q].reserved + 1;
      next_o2.valid := true;
      next_o2.queue := q;
      next_o2.descriptor.source := s;
      next_o2.descriptor.seq := seq;
      next_o2.descriptor.ready := seq = release;
      clear_message(front[o0.context]);
    end;

    -- broadcast to the fifos, then pop
    for i: queue_t do
      for j: position_t do
        if j < fifo[i].count then
          apply_broadcast(fifo[i].entry[j], broadcast);
        end;
      end;
    end;
    if grant != QUEUES then
      for j: position_t do
        if j + 1 < fifo[grant].count then
          fifo[grant].entry[j] := fifo[grant].entry[j + 1];
        end;
      end;
      fifo[grant].count := fifo[grant].count - 1;
      undefine fifo[grant].entry[fifo[grant].count];
    end;

    -- O2 writes its descriptor, still applying the broadcast
    if o2.valid then
      q := o2.queue;
      if STAGE_BROADCAST then
        apply_broadcast(o2.descriptor, broadcast);
      end;
      assert fifo[q].reserved > 0 "descriptor without a reserved entry";
      assert fifo[q].count < DEPTH "descriptor into a full fifo";
      fifo[q].entry[fifo[q].count] := o2.descriptor;
      fifo[q].count := fifo[q].count + 1;
      fifo[q].reserved := fifo[q].reserved - 1;
    end;

    -- register file writes
    if next_issue_write.valid then
      issue_file[next_issue_write.source] := next_issue_write.value;
    end;
    if broadcast.valid then
      release_file[broadcast.source] := broadcast.value;
    end;

    -- pipeline registers
    issue_write := next_issue_write;
    release_write := broadcast;
    o0 := next_o0;
    o2 := next_o2;
  end;
end;

startstate
begin
  for c: context_t do
    clear_message(front[c]);
  end;
  o0.valid := false;
  undefine o0.context;
  undefine o0.issue;
  undefine o0.release;
  o2.valid := false;
  undefine o2.queue;
  undefine o2.descriptor;
  for s: source_t do
    issue_file[s] := 0;
    release_file[s] := 0;
    next_release[s] := 0;
    in_flight[s] := 0;
  end;
  clear_write(issue_write);
  clear_write(release_write);
  for q: queue_t do
    fifo[q].count := 0;
    fifo[q].reserved := 0;
    undefine fifo[q].entry;
    slots_used[q] := 0;
  end;
end;

-- ownership: every fifo entry is held by a committed message, in O2 or in the fifo,
-- and every used slot by one message that has not been granted

invariant "reservations match their owners"
  forall q: queue_t do
    fifo[q].count + fifo[q].reserved <= DEPTH
    & fifo[q].reserved = (o2.valid & o2.queue = q ? 1 : 0)
  end;

invariant "slots match their owners"
  forall q: queue_t do
    slots_used[q] = slot_owners(q)
  end;

invariant "messages in flight match their source"
  forall s: source_t do
    in_flight[s] = holding(s)
  end;

-- data: the register files hold the numbers that the reference holds

invariant "issue and release files"
  forall s: source_t do
    release_file[s] = next_release[s]
    & issue_file[s] = (next_release[s] + in_flight[s]) % SEQ_SPACE
  end;

-- a descriptor is ready exactly when it is next for its source

invariant "ready bits"
  (o2.valid -> (o2.descriptor.ready = (o2.descriptor.seq = next_release[o2.descriptor.source])))
  & forall q: queue_t do
      forall j: position_t do
        j < fifo[q].count -> (fifo[q].entry[j].ready = (fifo[q].entry[j].seq = next_release[fifo[q].entry[j].source]))
      end
    end;

-- deadlock: every state can drain

liveness "drains"
  !o0.valid & !o2.valid
  & forall q: queue_t do fifo[q].count = 0 & fifo[q].reserved = 0 & slots_used[q] = 0 end;
