-- Request pipeline, cycle by cycle

const
  -- sizes
  IDS : 3;
  WAYS : 2;
  QUEUE : 2;
  MAX_OPEN : 6;

  -- variant under check: 0 is the rule set of the specification with its
  -- corrections; the others each break one rule and must fail
  VARIANT : 0;
  LATE_LOCK : 1;
  READY_AS_WRITTEN : 2;
  PROBE_AFTER_ERROR : 3;
  NO_SAME_ID_WAIT : 4;

  -- 0 leaves the drain check out (for the larger queue)
  CHECK_DRAIN : 1;

  -- S3 and S4 touch no table, so a slot is answered three edges after its S2
  RESPONSE_DELAY : 3;

type
  Id : 0..IDS-1;
  Way : 0..WAYS-1;
  Bit : 0..1;
  QueueIndex : 0..QUEUE-1;
  QueueCount : 0..QUEUE;
  Ahead : 0..MAX_OPEN;
  Age : 0..2;
  Status : 0..3;

  Kind : enum { EMPTY, REQUEST, PROBE, INSTALL, END_OK, END_ERROR };

  -- S0 register, and the register after the tag access (S1)
  Slot : record
    kind : Kind;
    id : Id;
    update : boolean;
    data : Bit;
    ahead : Ahead;
    age : Age;
    way : Way;
    status : Status;
    tags : array [Way] of Id;
  end;

  Entry : record
    id : Id;
    update : boolean;
    data : Bit;
    ahead : Ahead;
  end;

  SeqState : enum { SEQ_IDLE, SEQ_START, SEQ_WORK, SEQ_INSTALL, SEQ_END_OK, SEQ_END_ERROR };

var
  stage : array [0..1] of Slot;
  req_ready : boolean;

  -- tag array, valid, dirty and PLRU flops, data banks
  tags : array [Way] of Id;
  valid : array [Way] of boolean;
  dirty : array [Way] of boolean;
  plru : Way;
  bank : array [Way] of Bit;

  -- pending queue
  queue : array [QueueIndex] of Entry;
  count : QueueCount;

  -- operation lock and probe state of the pipe
  op_active : boolean;
  lock_pending : boolean;
  op_id : Id;
  op_way : Way;
  probe_row : array [Way] of Id;
  probe_busy : boolean;

  -- sequencer
  seq : SeqState;
  seq_update : boolean;
  seq_data : Bit;
  seq_victim_dirty : boolean;
  seq_victim_id : Id;
  seq_line : Bit;
  seq_status : Status;

  -- reference: host copy, last answered value, last update issued, and
  -- open requests per ID
  host : array [Id] of Bit;
  reference : array [Id] of Bit;
  latest : array [Id] of Bit;
  open : array [Id] of Ahead;

procedure clear_slot(var s : Slot);
begin
  s.kind := EMPTY;
  undefine s.id;
  undefine s.update;
  undefine s.data;
  undefine s.ahead;
  undefine s.age;
  undefine s.way;
  undefine s.status;
  undefine s.tags;
end;

function requests_in_stages() : 0..2;
var n : 0..2;
begin
  n := 0;
  for i : 0..1 do
    if stage[i].kind = REQUEST then n := n + 1; end;
  end;
  return n;
end;

function queued(id : Id) : boolean;
begin
  return exists i : QueueIndex do i < count & queue[i].id = id end;
end;

-- Requests of an ID held in the pipe: in S0 or S1, or in the queue
function carried(id : Id) : 0..MAX_OPEN + 2;
var n : 0..MAX_OPEN + 2;
begin
  n := 0;
  for i : 0..1 do
    if stage[i].kind = REQUEST then
      if stage[i].id = id then n := n + 1; end;
    end;
  end;
  for i : QueueIndex do
    if i < count then
      if queue[i].id = id then n := n + 1; end;
    end;
  end;
  return n;
end;

function hit_way(s : Slot; var w : Way) : boolean;
begin
  for v : Way do
    if valid[v] then
      if s.tags[v] = s.id then
        w := v;
        return true;
      end;
    end;
  end;
  return false;
end;

-- lowest invalid way, else the PLRU way
function victim_way() : Way;
begin
  for v : Way do
    if !valid[v] then return v; end;
  end;
  return plru;
end;

procedure touch(w : Way);
begin
  if w = 0 then plru := 1; else plru := 0; end;
end;

procedure push(s : Slot);
begin
  assert count < QUEUE "pending queue overflow";
  queue[count].id := s.id;
  queue[count].update := s.update;
  if s.update then queue[count].data := s.data; else undefine queue[count].data; end;
  queue[count].ahead := s.ahead;
  count := count + 1;
end;

procedure pop(s : Slot);
begin
  assert count > 0 "pop of an empty queue";
  assert queue[0].id = s.id & queue[0].update = s.update & queue[0].ahead = s.ahead
         "slot pops an entry other than its own";
  for i : QueueIndex do
    if i + 1 < count then queue[i] := queue[i + 1]; end;
  end;
  undefine queue[count - 1];
  count := count - 1;
end;

-- Check a response; it reaches the port RESPONSE_DELAY edges after S2.
procedure respond(s : Slot; status : Status; line : Bit);
begin
  assert open[s.id] > 0 "response with no open request";
  assert s.ahead = 0 "response overtakes an earlier request of the same ID";
  if status = 0 then
    assert s.kind = REQUEST & s.age + RESPONSE_DELAY = 5
           "status 0 not exactly five cycles after acceptance";
  end;
  if status <= 1 then
    if s.update then
      reference[s.id] := s.data;
    else
      assert line = reference[s.id] "lookup returned a value other than the last update";
    end;
  end;

  -- later requests of the ID move up
  open[s.id] := open[s.id] - 1;
  for i : 0..1 do
    if stage[i].kind = REQUEST | stage[i].kind = PROBE | stage[i].kind = END_ERROR then
      if stage[i].id = s.id & stage[i].ahead > 0 then
        stage[i].ahead := stage[i].ahead - 1;
      end;
    end;
  end;
  for i : QueueIndex do
    if i < count then
      if queue[i].id = s.id & queue[i].ahead > 0 then
        queue[i].ahead := queue[i].ahead - 1;
      end;
    end;
  end;
end;

procedure end_operation();
begin
  op_active := false;
  undefine op_id;
  undefine op_way;
  undefine probe_row;
  seq := SEQ_IDLE;
  undefine seq_update;
  undefine seq_data;
  undefine seq_victim_dirty;
  undefine seq_victim_id;
  undefine seq_line;
  undefine seq_status;
end;

-- S2: tag compare, bank access and flop update for the slot leaving S1
procedure bank_stage(s : Slot);
var w : Way;
var hit : boolean;
var line : Bit;
var blocked : boolean;
begin
  switch s.kind
  case REQUEST:
    hit := hit_way(s, w);
    blocked := false;
    if op_active then
      if s.id = op_id & VARIANT != NO_SAME_ID_WAIT then blocked := true; end;
      if hit then
        if w = op_way then blocked := true; end;
      end;
    end;
    if !hit | blocked | (queued(s.id) & VARIANT != NO_SAME_ID_WAIT) then
      -- the request waits in the queue and gives no response here
      push(s);
      return;
    end;
    if s.update then
      bank[w] := s.data;
      dirty[w] := true;
      line := 0;
    else
      line := bank[w];
    end;
    touch(w);
    respond(s, 0, line);

  case PROBE:
    probe_busy := false;
    hit := hit_way(s, w);
    if hit then
      if s.update then
        bank[w] := s.data;
        dirty[w] := true;
        line := 0;
      else
        line := bank[w];
      end;
      touch(w);
      pop(s);
      respond(s, 1, line);
    else
      -- a miss starts an operation on the victim way
      w := victim_way();
      probe_row := s.tags;
      if VARIANT = LATE_LOCK then
        lock_pending := true;
      else
        op_active := true;
      end;
      op_id := s.id;
      op_way := w;
      seq := SEQ_START;
      seq_update := s.update;
      if s.update then seq_data := s.data; else undefine seq_data; end;
      seq_victim_dirty := valid[w] & dirty[w];
      if valid[w] then
        seq_victim_id := s.tags[w];
        seq_line := bank[w];
      else
        undefine seq_victim_id;
        undefine seq_line;
      end;
    end;

  case INSTALL:
    bank[s.way] := s.data;
    valid[s.way] := true;
    dirty[s.way] := s.update;
    touch(s.way);

  case END_OK:

  case END_ERROR:
    probe_busy := false;
    pop(s);
    respond(s, s.status, 0);
  else
  end;
end;

startstate "reset"
begin
  for i : 0..1 do clear_slot(stage[i]); end;
  req_ready := false;
  for w : Way do
    undefine tags[w];
    valid[w] := false;
    dirty[w] := false;
    undefine bank[w];
  end;
  plru := 0;
  for i : QueueIndex do undefine queue[i]; end;
  count := 0;
  op_active := false;
  lock_pending := false;
  undefine op_id;
  undefine op_way;
  undefine probe_row;
  probe_busy := false;
  end_operation();
  for id : Id do
    host[id] := 0;
    reference[id] := 0;
    latest[id] := 0;
    open[id] := 0;
  end;
end;

-- One clock edge. The inputs are the offered request and the choice of
-- the sequencer (0 wait, 1 go on, 2 integrity failure, 3 bus error).
ruleset offer : boolean; id : Id; update : boolean; choice : 0..3 do
  rule "clock"
    (offer | (id = 0 & !update)) &
    (choice > 0 -> seq = SEQ_WORK) &
    (choice = 2 -> !seq_update)
  ==>
  var accept : boolean;
  var lock_now : boolean;
  var slot_needed : boolean;
  var need : 0..QUEUE + 3;
  begin
    accept := offer & req_ready;
    lock_now := lock_pending;

    -- sequencer sees op_start at S3, one edge after the probe's S2
    if seq = SEQ_START then seq := SEQ_WORK; end;

    -- S2
    if stage[1].kind != EMPTY then
      if stage[1].kind = REQUEST then stage[1].age := stage[1].age + 1; end;
      bank_stage(stage[1]);
    end;
    if lock_now then
      -- the late lock is set by op_start, after the next slot's S2
      lock_pending := false;
      op_active := true;
    end;

    -- S1: tag read, or the install's tag write into the probe's copy of the row
    stage[1] := stage[0];
    if stage[1].kind = REQUEST then stage[1].age := stage[1].age + 1; end;
    if stage[1].kind = INSTALL then
      tags := probe_row;
      tags[stage[1].way] := stage[1].id;
      for w : Way do
        if !valid[w] & w != stage[1].way then undefine tags[w]; end;
      end;
    end;
    if stage[1].kind = REQUEST | stage[1].kind = PROBE then
      stage[1].tags := tags;
    end;

    -- S0: an accepted request, or a slot made by req_ready low
    clear_slot(stage[0]);
    if accept then
      stage[0].kind := REQUEST;
      stage[0].id := id;
      stage[0].update := update;
      if update then
        -- each update changes the value, so a lost one shows
        latest[id] := 1 - latest[id];
        stage[0].data := latest[id];
      end;
      assert open[id] < MAX_OPEN "model: too many open requests";
      stage[0].ahead := open[id];
      open[id] := open[id] + 1;
      stage[0].age := 0;
    elsif seq = SEQ_INSTALL then
      stage[0].kind := INSTALL;
      stage[0].id := op_id;
      stage[0].way := op_way;
      stage[0].update := seq_update;
      if seq_update then stage[0].data := seq_data; else stage[0].data := host[op_id]; end;
      seq := SEQ_END_OK;
    elsif seq = SEQ_END_OK then
      stage[0].kind := END_OK;
      end_operation();
    elsif seq = SEQ_END_ERROR then
      assert count > 0 "error response with an empty queue";
      stage[0].kind := END_ERROR;
      stage[0].id := queue[0].id;
      stage[0].update := queue[0].update;
      if queue[0].update then stage[0].data := queue[0].data; end;
      stage[0].ahead := queue[0].ahead;
      stage[0].status := seq_status;
      end_operation();

      -- The head is popped only at the S2 of this slot, so no probe may
      -- read the head before then.
      if VARIANT != PROBE_AFTER_ERROR then probe_busy := true; end;
    elsif count > 0 & !op_active & !lock_pending & !probe_busy & seq = SEQ_IDLE then
      -- the queue head re-enters as a probe
      stage[0].kind := PROBE;
      stage[0].id := queue[0].id;
      stage[0].update := queue[0].update;
      if queue[0].update then stage[0].data := queue[0].data; end;
      stage[0].ahead := queue[0].ahead;
      probe_busy := true;
    end;

    -- sequencer: after some cycles, write back the victim and install,
    -- or end with an error and install nothing
    if seq = SEQ_WORK then
      switch choice
      case 1:
        if seq_victim_dirty then
          host[seq_victim_id] := seq_line;
        end;
        seq := SEQ_INSTALL;
      case 2, 3:
        seq_status := choice;
        seq := SEQ_END_ERROR;
      else
      end;
    end;

    -- req_ready register: no slot needed, and room in the queue for the
    -- requests in S0 and S1 and the one that a high req_ready lets in
    slot_needed := seq = SEQ_INSTALL | seq = SEQ_END_OK | seq = SEQ_END_ERROR |
                   (count > 0 & !op_active & !lock_pending & !probe_busy & seq = SEQ_IDLE);
    need := count + requests_in_stages();
    if VARIANT != READY_AS_WRITTEN then need := need + 1; end;
    req_ready := !slot_needed & need <= QUEUE;
  end;
endruleset;

-- Ownership: one valid copy of each ID in the set
invariant "one copy of each ID"
  forall v : Way do forall w : Way do
    (v < w & valid[v] & valid[w]) -> tags[v] != tags[w]
  end end;

-- Every accepted request is held exactly once until it is answered.
invariant "each open request held once"
  forall id : Id do carried(id) = open[id] end;

-- A cycle-by-cycle check of progress: the pipe can always drain.
liveness "pipe can drain"
  CHECK_DRAIN = 0 | forall id : Id do open[id] = 0 end;
