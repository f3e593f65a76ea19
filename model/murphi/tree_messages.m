-- Counter tree and host memory messages

const
  -- sizes
  CONTEXTS : 3;
  FIRST_LEAF_CONTEXTS : 2;
  LEAVES : 2;
  LINES : CONTEXTS + LEAVES;
  WAYS : 1;
  MAX_COUNTER : 2;
  VALUES : 2;
  KEYS : 2;
  WRITE_SLOTS : 2;
  ATTACKS : 1;
  RESETS : 1;
  FLUSHES : 1;
  BUS_ERRORS : 1;

  -- variant under check: 0 is the rule set of the specification with its
  -- corrections; the others each break one rule and must fail
  VARIANT : 0;
  RELOAD_AFTER_RESUME : 1;
  RELOAD_AS_WRITTEN : 2;
  DISCARD_KEEPS_KEY : 3;
  RELEASE_AT_ISSUE : 4;
  NO_WRITE_WAIT : 5;

type
  Context : 0..CONTEXTS-1;
  Leaf : 0..LEAVES-1;
  Line : 0..LINES-1;
  Way : 0..WAYS-1;
  Counter : 0..MAX_COUNTER;
  Value : 0..VALUES;
  KeyIndex : 0..KEYS-1;
  Child : 0..1;
  Children : array [Child] of Counter;
  WriteIndex : 0..WRITE_SLOTS-1;
  WriteCount : 0..WRITE_SLOTS;

  -- a MAC verifies iff line, key and counter match what was MACed
  HostLine : record
    written : boolean;
    line : Line;
    key : KeyIndex;
    counter : Counter;
    value : Value;
    children : Children;
  end;

  CacheWay : record
    valid : boolean;
    id : Context;
    value : Value;
    dirty : boolean;
    writing : boolean;
  end;

  CounterEntry : record
    valid : boolean;
    leaf : Leaf;
    children : Children;
    dirty : boolean;
    writing : boolean;
  end;

  WriteEntry : record
    line : Line;
    data : HostLine;
    applied : boolean;
  end;

  Control : enum { DISABLED, RUNNING, FLUSHING, HELD_DONE, HELD_FAILED };
  Phase : enum { IDLE, VICTIM_WALK, FETCH, FETCH_WALK, FETCH_READ, INSTALL,
                 CLEAN_WAIT, NODE_WRITE, NODE_WAIT, DRAIN };
  Walk : enum { WALK_OFF, WALK_ALLOCATE, WALK_READ, WALK_WAIT, WALK_INSTALL };
  OpKind : enum { LOOKUP, UPDATE, WRITEBACK, NODEBACK };
  VictimState : enum { VICTIM_NONE, VICTIM_OPEN, VICTIM_OK, VICTIM_ERROR };

  SavedPair : record
    valid : boolean;
    resumed : boolean;
    enabled : boolean;
    key : KeyIndex;
    root : array [Leaf] of Counter;
    expect : array [Context] of Value;
    lost : boolean;
  end;

var
  -- host memory and attacker
  memory : array [Line] of HostLine;
  highest : array [Line] of array [KeyIndex] of Counter;
  attacks : 0..ATTACKS;
  recorded : boolean;
  recording : HostLine;

  -- NoC channels
  writes : array [WriteIndex] of WriteEntry;
  write_count : WriteCount;
  read_open : boolean;
  read_line : Line;

  -- block state
  control : Control;
  has_key : boolean;
  key : KeyIndex;
  root : array [Leaf] of Counter;
  cache : array [Way] of CacheWay;
  counter_cache : CounterEntry;

  -- sequencer
  phase : Phase;
  walk : Walk;
  walk_leaf : Leaf;
  walk_children : Children;
  op_kind : OpKind;
  op_id : Context;
  op_value : Value;
  op_way : Way;
  op_counter : Counter;
  op_result : Value;
  op_failed : boolean;
  op_answered : boolean;
  victim_state : VictimState;

  -- reference and software
  expect : array [Context] of Value;
  lost : boolean;
  saved : SavedPair;
  resets : 0..RESETS;

-- Address map helpers

function leaf_of(id : Context) : Leaf;
begin
  if id < FIRST_LEAF_CONTEXTS then return 0; else return 1; end;
end;

function child_of(id : Context) : Child;
begin
  if id < FIRST_LEAF_CONTEXTS then return id; else return id - FIRST_LEAF_CONTEXTS; end;
end;

function context_line(id : Context) : Line;
begin
  return id;
end;

function leaf_line(leaf : Leaf) : Line;
begin
  return CONTEXTS + leaf;
end;

-- The counter that the block would use for a context now
function current_counter(id : Context) : Counter;
var line : Line;
begin
  if counter_cache.valid then
    if counter_cache.leaf = leaf_of(id) then
      return counter_cache.children[child_of(id)];
    end;
  end;
  if root[leaf_of(id)] = 0 then return 0; end;
  line := leaf_line(leaf_of(id));
  if !memory[line].written then return 0; end;
  return memory[line].children[child_of(id)];
end;

-- Every counter can take one more increment, so a flush started now ends
-- inside the counter range of the model.
function headroom() : boolean;
begin
  return (forall leaf : Leaf do root[leaf] < MAX_COUNTER end) &
         (forall id : Context do current_counter(id) < MAX_COUNTER end);
end;

-- A miss increments at most the counter of a dirty victim, the root
-- counter of its leaf, and the root counter of a dirty cached node.
function miss_headroom() : boolean;
begin
  if counter_cache.valid & counter_cache.dirty then
    if root[counter_cache.leaf] = MAX_COUNTER then return false; end;
  end;
  return forall w : Way do
    (cache[w].valid & cache[w].dirty) ->
      (current_counter(cache[w].id) < MAX_COUNTER & root[leaf_of(cache[w].id)] < MAX_COUNTER)
  end;
end;

function write_open(line : Line) : boolean;
begin
  return exists i : WriteIndex do i < write_count & writes[i].line = line end;
end;

function verifies(data : HostLine; line : Line; counter : Counter) : boolean;
begin
  if !data.written then return false; end;
  return data.line = line & data.key = key & data.counter = counter;
end;

-- The victim line is freed when its write is issued, not at its response.
function released() : boolean;
begin
  return VARIANT = RELEASE_AT_ISSUE | VARIANT = NO_WRITE_WAIT;
end;

function quiet() : boolean;
begin
  return phase = IDLE & write_count = 0 & !read_open;
end;

-- Write request to host memory

procedure issue_write(line : Line; counter : Counter; value : Value; children : Children; is_node : boolean);
var data : HostLine;
begin
  assert write_count < WRITE_SLOTS "model: write slots too few";
  assert !write_open(line) "two writes open to one line";

  -- A correct block writes each line with rising counters, so any
  -- counter at or below the highest one used at the line repeats a nonce.
  assert counter > highest[line][key] "nonce reused at one line under one key";
  highest[line][key] := counter;

  data.written := true;
  data.line := line;
  data.key := key;
  data.counter := counter;
  if is_node then
    undefine data.value;
    data.children := children;
  else
    data.value := value;
    undefine data.children;
  end;
  writes[write_count].line := line;
  writes[write_count].data := data;
  writes[write_count].applied := false;
  write_count := write_count + 1;
end;

procedure issue_read(line : Line);
begin
  assert !read_open "two reads open";
  assert !write_open(line) "read issued to a line with a write open";
  cover "read issued while a write to another line is open" write_count > 0;
  read_open := true;
  read_line := line;
end;

procedure bump(var counter : Counter);
begin
  assert counter < MAX_COUNTER "model: counter range too small";
  counter := counter + 1;
end;

-- Responses to the packet pipeline, checked against the reference

procedure answer(status : 0..3; value : Value; attacked : boolean);
begin
  assert !op_answered "request answered twice";
  op_answered := true;
  switch status
  case 1:
    if op_kind = LOOKUP & !lost then
      assert value = expect[op_id] "lookup returned stale data";
    end;
    if op_kind = UPDATE then
      expect[op_id] := op_value;
    end;
  case 2:
    assert attacked | lost "integrity failure without an attack";
  case 3:
  else
    error "bad status";
  end;
end;

procedure clear_op();
begin
  undefine op_kind;
  undefine op_id;
  undefine op_value;
  undefine op_way;
  undefine op_counter;
  undefine op_result;
  op_failed := false;
  op_answered := false;
  victim_state := VICTIM_NONE;
  walk := WALK_OFF;
  undefine walk_leaf;
  undefine walk_children;
end;

procedure fail(status : 0..3; attacked : boolean);
begin
  if !op_failed then
    op_failed := true;
    if (op_kind = LOOKUP | op_kind = UPDATE) & !op_answered then
      answer(status, 0, attacked);
    end;
    if control = FLUSHING then
      cover "flush failed" true;
      control := HELD_FAILED;
    end;
  end;
  walk := WALK_OFF;
  undefine walk_children;
  phase := DRAIN;
end;

procedure start_walk(leaf : Leaf);
begin
  walk_leaf := leaf;
  walk := WALK_ALLOCATE;
end;

procedure invalidate_caches();
begin
  for w : Way do
    cache[w].valid := false;
    undefine cache[w].id;
    undefine cache[w].value;
    cache[w].dirty := false;
    cache[w].writing := false;
  end;
  counter_cache.valid := false;
  undefine counter_cache.leaf;
  undefine counter_cache.children;
  counter_cache.dirty := false;
  counter_cache.writing := false;
end;

function key_free(k : KeyIndex) : boolean;
begin
  if has_key then
    if k = key then return false; end;
  end;
  if saved.valid then
    if k = saved.key then return false; end;
  end;
  return true;
end;

procedure scrub_line(line : Line);
begin
  memory[line].written := false;
  undefine memory[line].line;
  undefine memory[line].key;
  undefine memory[line].counter;
  undefine memory[line].value;
  undefine memory[line].children;
end;

procedure swap_keys(a : KeyIndex; b : KeyIndex);
var entry : Counter;
begin
  for line : Line do
    entry := highest[line][a];
    highest[line][a] := highest[line][b];
    highest[line][b] := entry;
    if memory[line].written then
      if memory[line].key = a then
        memory[line].key := b;
      elsif memory[line].key = b then
        memory[line].key := a;
      end;
    end;
  end;
  if recorded then
    if recording.key = a then
      recording.key := b;
    elsif recording.key = b then
      recording.key := a;
    end;
  end;
  if has_key then
    if key = a then key := b; elsif key = b then key := a; end;
  end;
  if saved.valid then
    if saved.key = a then saved.key := b; elsif saved.key = b then saved.key := a; end;
  end;
end;

-- Only the current key and the saved one can still verify a line, so the
-- history of any other key is dropped, and keys are numbered current first.
procedure canonical_keys();
begin
  for k : KeyIndex do
    if key_free(k) then
      for line : Line do
        highest[line][k] := 0;
        if memory[line].written then
          if memory[line].key = k then scrub_line(line); end;
        end;
      end;
      if recorded then
        if recording.key = k then
          recorded := false;
          undefine recording;
        end;
      end;
    end;
  end;
  if has_key then
    if key != 0 then swap_keys(key, 0); end;
  end;
  if saved.valid & !(has_key & saved.key = 0) then
    if saved.key != 1 then swap_keys(saved.key, 1); end;
  end;
end;

-- A new key gets a fresh index with no history.
procedure load_new_key();
begin
  has_key := false;
  undefine key;
  canonical_keys();
  has_key := true;
  key := 0;
  for leaf : Leaf do root[leaf] := 0; end;
  for id : Context do expect[id] := 0; end;
  lost := false;
end;

-- Reloading a saved pair is allowed while the block has not been enabled
-- since the flush that produced it.
function pair_usable() : boolean;
begin
  if !saved.valid then return false; end;
  if VARIANT = RELOAD_AFTER_RESUME then return true; end;
  if VARIANT = RELOAD_AS_WRITTEN then return !saved.resumed; end;
  return !saved.enabled;
end;

-- Software forgets a pair that it may no longer load.
procedure drop_unusable_pair();
begin
  if saved.valid & !pair_usable() then
    saved.valid := false;
    saved.resumed := false;
    saved.enabled := false;
    undefine saved.key;
    undefine saved.root;
    undefine saved.expect;
    undefine saved.lost;
    canonical_keys();
  end;
end;

-- Initial state

startstate "reset"
begin
  for line : Line do
    memory[line].written := false;
    undefine memory[line].line;
    undefine memory[line].key;
    undefine memory[line].counter;
    undefine memory[line].value;
    undefine memory[line].children;
    for k : KeyIndex do
      highest[line][k] := 0;
    end;
  end;
  attacks := 0;
  recorded := false;
  undefine recording;
  for i : WriteIndex do undefine writes[i]; end;
  write_count := 0;
  read_open := false;
  undefine read_line;
  control := DISABLED;
  has_key := false;
  undefine key;
  for leaf : Leaf do root[leaf] := 0; end;
  invalidate_caches();
  phase := IDLE;
  clear_op();
  for id : Context do expect[id] := 0; end;
  lost := false;
  saved.valid := false;
  saved.resumed := false;
  saved.enabled := false;
  undefine saved.key;
  undefine saved.root;
  undefine saved.expect;
  undefine saved.lost;
  resets := 0;
  load_new_key();
end;

-- Software and packet pipeline

rule "enable"
  control = DISABLED & has_key
==>
begin
  control := RUNNING;
  saved.enabled := true;
  drop_unusable_pair();
end;

ruleset id : Context; update : boolean; value : 1..VALUES do
  rule "request"
    control = RUNNING & phase = IDLE & (update | value = 1) &
    (update -> headroom()) & miss_headroom()
  ==>
  var hit : boolean;
  begin
    hit := false;
    for w : Way do
      if cache[w].valid & cache[w].id = id then
        hit := true;
        if update then
          cache[w].value := value;
          cache[w].dirty := true;
          expect[id] := value;
        elsif !lost then
          assert cache[w].value = expect[id] "hit returned stale data";
        end;
      end;
    end;
    if !hit then
      if update then op_kind := UPDATE; else op_kind := LOOKUP; end;
      op_id := id;
      if update then op_value := value; else undefine op_value; end;
      op_failed := false;
      victim_state := VICTIM_NONE;
      phase := FETCH;
    end;
  end;
endruleset;

-- The victim is the lowest invalid way, else any way (PLRU is abstracted).
ruleset w : Way do
  rule "choose victim"
    phase = FETCH & isundefined(op_way) & (op_kind = LOOKUP | op_kind = UPDATE) &
    (cache[w].valid -> forall v : Way do cache[v].valid end)
  ==>
  begin
    op_way := w;
    if cache[w].valid & cache[w].dirty then
      phase := VICTIM_WALK;
      start_walk(leaf_of(cache[w].id));
    end;
  end;
endruleset;

rule "flush"
  FLUSHES = 1 & control = RUNNING & phase = IDLE & headroom()
==>
begin
  control := FLUSHING;
end;

ruleset w : Way do
  rule "flush context"
    control = FLUSHING & phase = IDLE & cache[w].valid & cache[w].dirty &
    forall v : Way do v < w -> !(cache[v].valid & cache[v].dirty) end
  ==>
  begin
    op_kind := WRITEBACK;
    op_way := w;
    op_failed := false;
    victim_state := VICTIM_NONE;
    phase := VICTIM_WALK;
    start_walk(leaf_of(cache[w].id));
  end;
endruleset;

rule "flush node"
  control = FLUSHING & phase = IDLE & counter_cache.valid & counter_cache.dirty &
  forall w : Way do !(cache[w].valid & cache[w].dirty) end
==>
begin
  op_kind := NODEBACK;
  op_failed := false;
  phase := NODE_WRITE;
end;

rule "flush done"
  control = FLUSHING & phase = IDLE & !(counter_cache.valid & counter_cache.dirty) &
  forall w : Way do !(cache[w].valid & cache[w].dirty) end
==>
begin
  -- software reads and saves the key and root with the reference
  control := HELD_DONE;
  saved.valid := true;
  saved.resumed := false;
  saved.enabled := false;
  saved.key := key;
  saved.root := root;
  saved.expect := expect;
  saved.lost := lost;
  canonical_keys();
end;

rule "resume"
  control = HELD_DONE | control = HELD_FAILED
==>
begin
  control := RUNNING;
  saved.resumed := true;
  saved.enabled := true;
  drop_unusable_pair();
end;

rule "disable after flush"
  control = HELD_DONE
==>
begin
  invalidate_caches();
  control := DISABLED;
end;

rule "discard"
  FLUSHES = 1 & (control = RUNNING | control = HELD_FAILED) & phase = IDLE
==>
begin
  invalidate_caches();
  control := DISABLED;
  if VARIANT = DISCARD_KEEPS_KEY then
    -- dirty data is dropped, so any value may be read back
    lost := true;
  else
    has_key := false;
    undefine key;
    for leaf : Leaf do root[leaf] := 0; end;
    canonical_keys();
  end;
end;

rule "load new key"
  control = DISABLED
==>
begin
  load_new_key();
end;

rule "load saved key and root"
  control = DISABLED & pair_usable()
==>
begin
  has_key := true;
  key := saved.key;
  root := saved.root;
  cover "saved key and root reloaded" true;
  expect := saved.expect;
  lost := saved.lost;
  canonical_keys();
end;

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  cover "core reset with a write open" write_count > 0;

  -- the NoC is reset with the block, so open transactions go
  for i : WriteIndex do undefine writes[i]; end;
  write_count := 0;
  read_open := false;
  undefine read_line;

  -- keys, root and both caches go
  invalidate_caches();
  has_key := false;
  undefine key;
  for leaf : Leaf do root[leaf] := 0; end;
  control := DISABLED;
  phase := IDLE;
  clear_op();
  canonical_keys();
end;

-- Counter tree walk

rule "walk allocate"
  walk = WALK_ALLOCATE
==>
begin
  if counter_cache.valid & counter_cache.leaf = walk_leaf then
    walk := WALK_OFF;
  else
    if counter_cache.valid & counter_cache.dirty & !counter_cache.writing then
      -- write back the victim node under its parent's next counter
      cover "dirty node written back by a walk" true;
      bump(root[counter_cache.leaf]);
      issue_write(leaf_line(counter_cache.leaf), root[counter_cache.leaf], 0,
                  counter_cache.children, true);
      counter_cache.writing := true;
      if released() then
        counter_cache.valid := false;
        counter_cache.dirty := false;
        counter_cache.writing := false;
        undefine counter_cache.leaf;
        undefine counter_cache.children;
      end;
    end;
    walk := WALK_READ;
  end;
end;

rule "walk read"
  walk = WALK_READ & (VARIANT = NO_WRITE_WAIT | !write_open(leaf_line(walk_leaf)))
==>
begin
  if root[walk_leaf] = 0 then
    -- a zero counter: the node is all zeros and is not read
    walk_children[0] := 0;
    walk_children[1] := 0;
    walk := WALK_INSTALL;
  else
    issue_read(leaf_line(walk_leaf));
    walk := WALK_WAIT;
  end;
end;

rule "walk install"
  walk = WALK_INSTALL &
  (released() | !(counter_cache.valid & counter_cache.dirty))
==>
begin
  counter_cache.valid := true;
  counter_cache.leaf := walk_leaf;
  counter_cache.children := walk_children;
  counter_cache.dirty := false;
  counter_cache.writing := false;
  walk := WALK_OFF;
  undefine walk_children;
end;

-- Operation steps

rule "victim write"
  phase = VICTIM_WALK & walk = WALK_OFF
==>
var id : Context;
begin
  id := cache[op_way].id;
  assert counter_cache.valid & counter_cache.leaf = leaf_of(id) "victim leaf not cached";
  bump(counter_cache.children[child_of(id)]);
  counter_cache.dirty := true;
  issue_write(context_line(id), counter_cache.children[child_of(id)],
              cache[op_way].value, counter_cache.children, false);
  cache[op_way].writing := true;
  victim_state := VICTIM_OPEN;
  if released() & op_kind != WRITEBACK then
    cache[op_way].valid := false;
    cache[op_way].dirty := false;
    cache[op_way].writing := false;
    undefine cache[op_way].id;
    undefine cache[op_way].value;
  end;
  undefine walk_leaf;
  if op_kind = WRITEBACK then
    phase := CLEAN_WAIT;
  else
    phase := FETCH;
  end;
end;

rule "fetch"
  phase = FETCH & !isundefined(op_way) & walk = WALK_OFF
==>
begin
  if op_kind = UPDATE then
    -- an update miss writes the whole context, so nothing is read
    op_result := op_value;
    phase := INSTALL;
  else
    start_walk(leaf_of(op_id));
    phase := FETCH_WALK;
  end;
end;

rule "fetch read"
  phase = FETCH_WALK & walk = WALK_OFF &
  (VARIANT = NO_WRITE_WAIT | !write_open(context_line(op_id)))
==>
begin
  assert counter_cache.valid & counter_cache.leaf = leaf_of(op_id) "fetch leaf not cached";
  op_counter := counter_cache.children[child_of(op_id)];
  undefine walk_leaf;
  if op_counter = 0 then
    op_result := 0;
    phase := INSTALL;
  else
    issue_read(context_line(op_id));
    phase := FETCH_READ;
  end;
end;

rule "install"
  phase = INSTALL &
  (released() | victim_state = VICTIM_NONE | victim_state = VICTIM_OK)
==>
begin
  if cache[op_way].valid & cache[op_way].dirty & victim_state != VICTIM_OK then
    error "dirty victim overwritten before its write response";
  end;
  cache[op_way].valid := true;
  cache[op_way].id := op_id;
  cache[op_way].value := op_result;
  cache[op_way].dirty := (op_kind = UPDATE);
  cache[op_way].writing := false;
  answer(1, op_result, false);
  phase := DRAIN;
end;

rule "clean after write"
  phase = CLEAN_WAIT & victim_state = VICTIM_OK
==>
begin
  cache[op_way].dirty := false;
  phase := DRAIN;
end;

rule "node write"
  phase = NODE_WRITE
==>
begin
  bump(root[counter_cache.leaf]);
  issue_write(leaf_line(counter_cache.leaf), root[counter_cache.leaf], 0,
              counter_cache.children, true);
  counter_cache.writing := true;
  phase := NODE_WAIT;
end;

rule "node clean"
  phase = NODE_WAIT & !counter_cache.writing & !counter_cache.dirty
==>
begin
  phase := DRAIN;
end;

-- An operation ends only after all its write responses.
rule "operation end"
  phase = DRAIN & write_count = 0 & !read_open
==>
begin
  if op_kind = LOOKUP | op_kind = UPDATE then
    assert op_answered "request not answered";
  end;
  phase := IDLE;
  clear_op();
end;

-- Host memory: applies writes in any order, answers reads ahead of open
-- writes, and answers writes in order (one AXI ID)

-- The attacker may keep the line that a write overwrites, to replay it
-- later as an older value or move it to another address.
ruleset i : WriteIndex; keep : boolean do
  rule "memory applies write"
    i < write_count & !writes[i].applied &
    (keep -> (attacks < ATTACKS & memory[writes[i].line].written))
  ==>
  begin
    if keep then
      attacks := attacks + 1;
      recorded := true;
      recording := memory[writes[i].line];
    end;
    memory[writes[i].line] := writes[i].data;
    writes[i].applied := true;
  end;
endruleset;

procedure pop_write();
begin
  for i : WriteIndex do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  undefine writes[write_count - 1];
  write_count := write_count - 1;
end;

ruleset okay : boolean do
  rule "write response"
    write_count > 0 & (okay -> writes[0].applied) & (okay | BUS_ERRORS = 1)
  ==>
  var line : Line;
  begin
    line := writes[0].line;
    pop_write();
    -- a write response is expected whenever a write is open
    if line < CONTEXTS then
      assert victim_state = VICTIM_OPEN "write response with no context write open";
      for w : Way do
        if cache[w].writing then cache[w].writing := false; end;
      end;
      if okay then
        victim_state := VICTIM_OK;
      else
        cover "context write error" true;
        victim_state := VICTIM_ERROR;
        fail(3, false);
      end;
    else
      if counter_cache.writing & counter_cache.valid & leaf_line(counter_cache.leaf) = line then
        counter_cache.writing := false;
        if okay then counter_cache.dirty := false; end;
      elsif !released() then
        error "write response with no node write open";
      end;
      if !okay then fail(3, false); end;
    end;
  end;
endruleset;

-- The read data is the line itself, the kept line (LINES) or the line of
-- another address, so the attacker acts at the read.
ruleset okay : boolean; source : 0..LINES do
  rule "read data"
    read_open &
    (!okay -> (BUS_ERRORS = 1 & source = read_line)) &
    (source = LINES -> recorded) &
    ((source < LINES & source != read_line) -> memory[source].written)
  ==>
  var data : HostLine;
  var line : Line;
  var attacked : boolean;
  begin
    line := read_line;
    attacked := (source != line);
    if source = LINES then
      data := recording;
      recorded := false;
      undefine recording;
    else
      data := memory[source];
    end;
    read_open := false;
    undefine read_line;

    -- read data is expected only by a waiting walk, fetch or drain
    if phase = DRAIN then
      -- the operation already failed; the data is dropped
    elsif walk = WALK_WAIT then
      assert line = leaf_line(walk_leaf) "read data for another node";
      if !okay then
        fail(3, false);
      elsif verifies(data, line, root[walk_leaf]) then
        cover "node read ahead of an open write" write_count > 0 & !writes[0].applied;
        walk_children := data.children;
        walk := WALK_INSTALL;
      else
        cover "replayed node rejected" source = LINES & data.line = line;
        fail(2, attacked);
      end;
    elsif phase = FETCH_READ then
      assert line = context_line(op_id) "read data for another context";
      if !okay then
        fail(3, false);
      elsif verifies(data, line, op_counter) then
        op_result := data.value;
        phase := INSTALL;
      else
        cover "replayed context rejected" source = LINES & data.line = line;
        cover "moved context rejected" source < LINES & source != line;
        fail(2, attacked);
      end;
    else
      error "read data not expected";
    end;
  end;
endruleset;

-- Ownership: one valid copy of each context and node

invariant "one copy of each context"
  forall v : Way do forall w : Way do
    (v != w & cache[v].valid & cache[w].valid) -> cache[v].id != cache[w].id
  end end;

invariant "victim stays dirty while its write is open"
  forall w : Way do cache[w].writing -> (cache[w].valid & cache[w].dirty) end;

invariant "node stays dirty while its write is open"
  (counter_cache.writing -> (counter_cache.valid & counter_cache.dirty));

-- Deadlock freedom beyond stuck states: the sequencer can always finish
liveness "sequencer can go quiet"
  quiet();
