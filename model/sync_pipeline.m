-- ----------------------------------------------------------------------------
-- sync_pipeline.m
-- Sync manager object-table pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule firing is one core_clk edge. Stages: gather register, issue (table
-- read), read (macro output), modify (bypass and decision), write-back (table
-- write, wait-register and next-pointer writes, lock grants and barrier
-- compare into the pending set), answer (error response). The in-flight bit
-- is set at the take, which is what the RTL's flag and its gather-register
-- term give together. The walker picks in one cycle and sends in the next.
-- Object 0 is a lock in bank 0, objects 1 and 2 are barriers that share
-- bank 1.

const
  CORES          : 3;
  OBJECTS        : 3;
  TARGET_1       : 2;
  TARGET_2       : 1;
  FAULTS         : true;
  FAULT_CORE     : 1;

  -- Each of these turns off one stall, bypass or mask when false; the
  -- negative runs in the Makefile do that, one at a time.
  BYPASS_WRITE   : true;
  BYPASS_WRITTEN : true;
  BANK_STALL     : true;
  COMPARE_PENDING: true;
  WALKER_OR      : true;
  WALKER_INFLIGHT: true;
  BYPASS_NEXT    : true;
  COMPARE_SELF   : true;

type
  core_t    : 0..CORES-1;
  object_t  : 0..OBJECTS-1;
  pick_t    : 0..CORES;
  choice_t  : 0..2;
  kind_t    : enum { ACQUIRE, RELEASE, ARRIVE };
  phase_t   : enum { IDLE, WAIT_LOCK, HOLD, WAIT_BARRIER };
  error_t   : 0..4;
  count_t   : 0..1;

  entry_t : record
    held   : boolean;
    holder : core_t;
    queued : boolean;
    head   : core_t;
    tail   : core_t;
    count  : count_t;
  end;

  request_t : record
    valid  : boolean;
    core   : core_t;
    kind   : kind_t;
    object : object_t;
  end;

  stage_t : record
    valid   : boolean;
    core    : core_t;
    kind    : kind_t;
    object  : object_t;
    entry   : entry_t;
    fault   : error_t;
    release : boolean;
  end;

var
  -- cores and their ports
  phase        : array [core_t] of phase_t;
  expect_error : array [core_t] of boolean;
  port         : array [core_t] of request_t;

  -- table and pipeline
  table        : array [object_t] of entry_t;
  gather       : request_t;
  issue        : request_t;
  read         : stage_t;
  modify       : stage_t;
  writeback    : stage_t;
  answer       : stage_t;

  -- per-core flip-flops
  next_core    : array [core_t] of core_t;
  wait_valid   : array [core_t] of boolean;
  wait_object  : array [core_t] of object_t;
  pending      : array [core_t] of boolean;
  inflight     : array [core_t] of boolean;
  slot_busy    : array [core_t] of boolean;

  -- walker pick register
  -- wait-table writes decided in the modify stage, made in write-back
  wb_set        : boolean;
  wb_grant      : boolean;
  wb_grant_core : core_t;
  wb_next       : boolean;
  wb_next_index : core_t;
  wb_next_value : core_t;

  walker_valid : boolean;
  walker_core  : core_t;

  -- reference: table applied in request order, lock queue, released cores
  ghost_table   : array [object_t] of entry_t;
  ghost_queue   : array [core_t] of core_t;
  ghost_length  : 0..CORES;
  ghost_members : array [object_t] of array [core_t] of boolean;
  ghost_release : array [core_t] of boolean;

function bank(o : object_t) : 0..3;
begin
  if o = 0 then
    return 0;
  else
    return 1;
  end;
end;

function target(o : object_t) : 0..2;
begin
  if o = 1 then
    return TARGET_1;
  else
    return TARGET_2;
  end;
end;

function is_lock(o : object_t) : boolean;
begin
  return o = 0;
end;

function same_entry(x : entry_t; y : entry_t) : boolean;
begin
  return x.held = y.held & x.holder = y.holder & x.queued = y.queued &
         x.head = y.head & x.tail = y.tail & x.count = y.count;
end;

procedure clear_entry(var x : entry_t);
begin
  x.held := false;
  x.holder := 0;
  x.queued := false;
  x.head := 0;
  x.tail := 0;
  x.count := 0;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

-- Reference semantics of one request, applied in the modify cycle.
procedure reference(core : core_t; kind : kind_t; object : object_t);
var e : entry_t;
var n : 0..CORES;
begin
  e := ghost_table[object];
  switch kind
  case ACQUIRE:
    if !e.held then
      e.held := true;
      e.holder := core;
    else
      ghost_queue[ghost_length] := core;
      ghost_length := ghost_length + 1;
    end;
  case RELEASE:
    if ghost_length > 0 then
      e.holder := ghost_queue[0];
      for i : core_t do
        if i + 1 < ghost_length then
          ghost_queue[i] := ghost_queue[i + 1];
        end;
      end;
      undefine ghost_queue[ghost_length - 1];
      ghost_length := ghost_length - 1;
    else
      clear_entry(e);
    end;
  case ARRIVE:
    ghost_members[object][core] := true;
    n := 0;
    for c : core_t do
      if ghost_members[object][c] then
        n := n + 1;
      end;
    end;
    if n = target(object) then
      for c : core_t do
        if ghost_members[object][c] then
          ghost_release[c] := true;
          ghost_members[object][c] := false;
        end;
      end;
      e.count := 0;
    else
      e.count := e.count + 1;
    end;
  end;
  if is_lock(object) then
    e.queued := ghost_length > 0;
    if ghost_length > 0 then
      e.head := ghost_queue[0];
      e.tail := ghost_queue[ghost_length - 1];
    else
      e.head := 0;
      e.tail := 0;
    end;
  end;
  ghost_table[object] := e;
end;

-- Response at the output register: the core must expect it.
procedure respond(c : core_t; code : error_t; o : object_t);
begin
  assert !slot_busy[c] "response to a busy sync slot";
  slot_busy[c] := true;
  if code != 0 then
    if !expect_error[c] then
      error "sync error that the core did not provoke";
    end;
    expect_error[c] := false;
  elsif is_lock(o) then
    if phase[c] != WAIT_LOCK then
      error "lock grant to a core that does not wait for the lock";
    end;
    if ghost_table[0].holder != c | !ghost_table[0].held then
      error "lock grant to a core that is not the reference holder";
    end;
    phase[c] := HOLD;
  else
    if phase[c] != WAIT_BARRIER then
      error "barrier release to a core that does not wait at a barrier";
    end;
    if !ghost_release[c] then
      error "barrier release before the round of the core completed";
    end;
    ghost_release[c] := false;
    phase[c] := IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- Inputs: a core that starts a request (with its choice) and the sync slot
-- that the port frees (CORES = none). The gather takes the lowest eligible
-- port whenever its register is free.
ruleset start : pick_t; choice : choice_t; free : pick_t do
rule "clock"
  (start = CORES ->  choice = 0) &
  (start < CORES -> !port[start].valid & !expect_error[start] &
                    (phase[start] = IDLE |
                     (phase[start] = HOLD & choice = 0) |
                     (FAULTS & start = FAULT_CORE & choice = 0))) &
  (free < CORES -> slot_busy[free])
==>
var stall       : boolean;
var walk        : boolean;
var walk_core   : core_t;
var old_walker  : boolean;
var old_walker_core : core_t;
var old_pending : array [core_t] of boolean;
var match       : array [core_t] of boolean;
var compare     : boolean;
var e           : entry_t;
var r           : stage_t;
var grant       : boolean;
var grant_core  : core_t;
var set         : boolean;
var next        : boolean;
var next_index  : core_t;
var take        : pick_t;
begin
  -- gather pick
  take := CORES;
  if !gather.valid | !(modify.valid & bank(modify.object) = bank(gather.object)) | !BANK_STALL then
    for c : core_t do
      if take = CORES & port[c].valid & !inflight[c] & !slot_busy[c] & !pending[c] then
        take := c;
      end;
    end;
  end;

  -- walker pick from this cycle's flops, farthest first: core 0 stands for
  -- row 0, core 1 for row 7, core 2 for row 3
  walk := false;
  for c : core_t do
    if !walk & pending[c] & !slot_busy[c] & (!inflight[c] | !WALKER_INFLIGHT) &
       !(walker_valid & walker_core = c) &
       !(writeback.valid & writeback.fault != 0) then
      walk := true;
      walk_core := c;
    end;
  end;
  old_walker := walker_valid;
  if old_walker then
    old_walker_core := walker_core;
  end;
  old_pending := pending;

  stall := modify.valid & gather.valid & bank(modify.object) = bank(gather.object) & BANK_STALL;

  -- write-back stage: barrier compare against this cycle's wait registers;
  -- the last arrival's own wait is written in this cycle, so it joins
  -- directly
  compare := writeback.valid & writeback.release;
  for c : core_t do
    match[c] := compare &
                ((COMPARE_SELF & c = writeback.core) |
                 (wait_valid[c] & !is_lock(wait_object[c]) &
                  wait_object[c] = writeback.object & (!pending[c] | !COMPARE_PENDING)));
  end;

  -- slot freed by the port
  if free < CORES then
    slot_busy[free] := false;
  end;

  -- walker send (object from the wait register)
  if old_walker then
    assert wait_valid[old_walker_core] "walker sends to a core without a wait";
    respond(old_walker_core, 0, wait_object[old_walker_core]);
    pending[old_walker_core] := false;
    wait_valid[old_walker_core] := false;
    undefine wait_object[old_walker_core];
  end;

  -- answer stage: error response, request leaves the pipeline
  if answer.valid then
    if answer.fault != 0 then
      assert !old_walker "error and walker response in one cycle";
      respond(answer.core, answer.fault, answer.object);
    end;
    inflight[answer.core] := false;
  end;

  -- write-back stage: the compare set joins the pending set after the walker
  -- send, as (pending and not sent) or set
  for c : core_t do
    if match[c] then
      pending[c] := true;
    elsif compare & !WALKER_OR then
      pending[c] := false;
    end;
  end;

  -- single-port banks
  if issue.valid & writeback.valid then
    assert bank(issue.object) != bank(writeback.object) "read and write in one bank";
  end;

  -- modify stage: bypass, then update
  r := modify;
  grant := false;
  set := false;
  next := false;
  if modify.valid then
    e := modify.entry;
    if BYPASS_WRITTEN & answer.valid & answer.object = modify.object then
      e := answer.entry;
    end;
    if BYPASS_WRITE & writeback.valid & writeback.object = modify.object then
      e := writeback.entry;
    end;
    assert same_entry(e, ghost_table[modify.object]) "modify stage sees a stale entry";

    r.fault := 0;
    r.release := false;
    switch modify.kind
    case ACQUIRE:
      if wait_valid[modify.core] | (e.held & e.holder = modify.core) then
        r.fault := 1;
      elsif !is_lock(modify.object) then
        r.fault := 4;
      elsif !e.held then
        e.held := true;
        e.holder := modify.core;
        grant := true;
        grant_core := modify.core;
      else
        if e.queued then
          next := true;
          next_index := e.tail;
        else
          e.head := modify.core;
          e.queued := true;
        end;
        e.tail := modify.core;
      end;
      if r.fault = 0 then
        set := true;
      end;
    case RELEASE:
      if !is_lock(modify.object) then
        r.fault := 4;
      elsif !e.held | e.holder != modify.core then
        r.fault := 2;
      elsif e.queued then
        e.holder := e.head;
        grant := true;
        grant_core := e.head;
        if e.head = e.tail then
          e.queued := false;
          e.head := 0;
          e.tail := 0;
        else
          -- the pointer of an append in the previous cycle is still in
          -- the write-back stage
          if BYPASS_NEXT & wb_next & wb_next_index = e.head then
            e.head := wb_next_value;
          else
            e.head := next_core[e.head];
          end;
        end;
      else
        clear_entry(e);
      end;
    case ARRIVE:
      if wait_valid[modify.core] then
        r.fault := 1;
      elsif is_lock(modify.object) then
        r.fault := 4;
      else
        set := true;
        if e.count + 1 = target(modify.object) then
          e.count := 0;
          r.release := true;
        else
          e.count := e.count + 1;
        end;
      end;
    end;
    if r.fault = 0 then
      reference(modify.core, modify.kind, modify.object);
    end;
    r.entry := e;
  end;

  -- write-back stage: wait register, next pointer and lock grant decided in
  -- the previous cycle
  if wb_set then
    wait_valid[writeback.core] := true;
    wait_object[writeback.core] := writeback.object;
  end;
  if wb_next then
    next_core[wb_next_index] := wb_next_value;
  end;
  if wb_grant then
    assert !old_pending[wb_grant_core] "grant to a core already answered";
    pending[wb_grant_core] := true;
  end;

  -- table write at the end of the write-back cycle
  if writeback.valid then
    table[writeback.object] := writeback.entry;
  end;

  -- advance the stages
  answer := writeback;
  if !answer.valid then
    clear_stage(answer);
  end;
  if r.valid then
    writeback := r;
  else
    clear_stage(writeback);
  end;
  wb_set := r.valid & set;
  wb_grant := r.valid & grant;
  if wb_grant then
    wb_grant_core := grant_core;
  else
    undefine wb_grant_core;
  end;
  wb_next := r.valid & next;
  if wb_next then
    wb_next_index := next_index;
    wb_next_value := modify.core;
  else
    undefine wb_next_index;
    undefine wb_next_value;
  end;
  modify := read;
  if issue.valid then
    read.valid := true;
    read.core := issue.core;
    read.kind := issue.kind;
    read.object := issue.object;
    read.entry := table[issue.object];
    read.fault := 0;
    read.release := false;
  else
    clear_stage(read);
  end;
  if gather.valid & !stall then
    issue := gather;
    clear_request(gather);
  else
    clear_request(issue);
  end;
  if take < CORES then
    assert !gather.valid "gather register overrun";
    gather := port[take];
    inflight[take] := true;
    clear_request(port[take]);
  end;

  -- walker pick register
  if walk then
    walker_valid := true;
    walker_core := walk_core;
  else
    walker_valid := false;
    undefine walker_core;
  end;

  -- a core presents a new request
  if start < CORES then
    port[start].valid := true;
    port[start].core := start;
    if phase[start] = HOLD then
      port[start].kind := RELEASE;
      port[start].object := 0;
      phase[start] := IDLE;
    elsif phase[start] = IDLE then
      switch choice
      case 0:
        port[start].kind := ACQUIRE;
        port[start].object := 0;
        phase[start] := WAIT_LOCK;
      case 1:
        port[start].kind := ARRIVE;
        port[start].object := 1;
        phase[start] := WAIT_BARRIER;
      case 2:
        port[start].kind := ARRIVE;
        port[start].object := 2;
        phase[start] := WAIT_BARRIER;
      end;
    else
      -- fault: a waiting core arrives at the lock object
      port[start].kind := ARRIVE;
      port[start].object := 0;
      expect_error[start] := true;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  for c : core_t do
    phase[c] := IDLE;
    expect_error[c] := false;
    clear_request(port[c]);
    next_core[c] := 0;
    wait_valid[c] := false;
    undefine wait_object[c];
    pending[c] := false;
    inflight[c] := false;
    slot_busy[c] := false;
    ghost_release[c] := false;
  end;
  for o : object_t do
    clear_entry(table[o]);
    clear_entry(ghost_table[o]);
    for c : core_t do
      ghost_members[o][c] := false;
    end;
  end;
  clear_request(gather);
  clear_request(issue);
  clear_stage(read);
  clear_stage(modify);
  clear_stage(writeback);
  clear_stage(answer);
  walker_valid := false;
  undefine walker_core;
  wb_set := false;
  wb_grant := false;
  undefine wb_grant_core;
  wb_next := false;
  undefine wb_next_index;
  undefine wb_next_value;
  undefine ghost_queue;
  ghost_length := 0;
end;

invariant "at most one core holds the lock"
  forall a : core_t do forall b : core_t do
    (a != b) -> !(phase[a] = HOLD & phase[b] = HOLD)
  end end;

invariant "a holding core is the holder of record"
  forall c : core_t do
    phase[c] = HOLD -> (ghost_table[0].held & ghost_table[0].holder = c)
  end;

invariant "the cores of a completed round are pending"
  forall c : core_t do
    ghost_release[c] -> (pending[c] | (writeback.valid & writeback.release))
  end;

liveness "every waiting core is answered"
  forall c : core_t do
    phase[c] != WAIT_LOCK & phase[c] != WAIT_BARRIER & !expect_error[c]
  end;
