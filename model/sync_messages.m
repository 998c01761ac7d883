-- ----------------------------------------------------------------------------
-- sync_messages.m
-- Lock and barrier messages between cores and sync manager
-- ----------------------------------------------------------------------------

-- Each core link has an operand class and a service class, each with its own
-- credit and a one-entry buffer at the receiver. The manager is atomic here;
-- sync_pipeline.m covers its cycle timing.

const
  CORES          : 3;
  TARGET         : 2;
  FAULTS         : true;

  -- True sends sync responses on the operand class; the negative run in the
  -- Makefile does that and must find a deadlock.
  SHARED_CLASS   : false;

type
  core_t    : 0..CORES-1;
  rank_t    : 0..CORES-1;
  phase_t   : enum { IDLE, WAIT_LOCK, HOLD, WAIT_BARRIER };
  request_t : enum { ACQUIRE, RELEASE, ARRIVE };
  item_t    : enum { OPERAND, LOCK_GRANT, BARRIER_RELEASE, SYNC_ERROR };
  count_t   : 0..CORES;

  request_entry_t : record
    valid : boolean;
    kind  : request_t;
  end;

  item_entry_t : record
    valid : boolean;
    item  : item_t;
  end;

var
  -- cores
  phase               : array [core_t] of phase_t;
  expect_error        : array [core_t] of boolean;
  core_service_credit : array [core_t] of 0..1;
  operand_buffer      : array [core_t] of item_entry_t;
  service_buffer      : array [core_t] of item_entry_t;

  -- hub ports
  hub_service_buffer  : array [core_t] of request_entry_t;
  hub_operand_credit  : array [core_t] of 0..1;
  hub_service_credit  : array [core_t] of 0..1;
  sync_slot           : array [core_t] of item_entry_t;

  -- manager: lock entry, next pointers, barrier entry, wait registers, walker
  lock_held           : boolean;
  lock_holder         : core_t;
  lock_queued         : boolean;
  lock_head           : core_t;
  lock_tail           : core_t;
  next_core           : array [core_t] of core_t;
  barrier_count       : 0..TARGET-1;
  wait_valid          : array [core_t] of boolean;
  wait_barrier        : array [core_t] of boolean;
  pending             : array [core_t] of boolean;
  error_pending       : array [core_t] of boolean;

  -- reference: arrival order of lock waiters
  ghost_queue         : array [count_t] of core_t;
  ghost_length        : count_t;

-- Farthest first: core 0 stands for row 0, core 1 for row 7, core 2 for row 3.
function core_of_rank(r : rank_t) : core_t;
begin
  return r;
end;

function holders() : count_t;
var n : count_t;
begin
  n := 0;
  for c : core_t do
    if phase[c] = HOLD then
      n := n + 1;
    end;
  end;
  return n;
end;

function unreleased_waiters() : count_t;
var n : count_t;
begin
  n := 0;
  for c : core_t do
    if wait_valid[c] & wait_barrier[c] & !pending[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure deliver(c : core_t; item : item_t);
begin
  if SHARED_CLASS then
    assert !operand_buffer[c].valid "operand buffer overrun";
    operand_buffer[c].valid := true;
    operand_buffer[c].item := item;
  else
    assert !service_buffer[c].valid "service buffer overrun";
    service_buffer[c].valid := true;
    service_buffer[c].item := item;
  end;
end;

procedure receive(c : core_t; item : item_t);
begin
  switch item
  case LOCK_GRANT:
    if phase[c] != WAIT_LOCK then
      error "lock grant to a core that does not wait for the lock";
    end;
    phase[c] := HOLD;
  case BARRIER_RELEASE:
    if phase[c] != WAIT_BARRIER then
      error "barrier release to a core that does not wait at the barrier";
    end;
    phase[c] := IDLE;
  case SYNC_ERROR:
    if !expect_error[c] then
      error "sync error that the core did not provoke";
    end;
    expect_error[c] := false;
  case OPERAND:
  end;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

ruleset c : core_t do

  rule "core acquires the lock"
    phase[c] = IDLE & core_service_credit[c] = 1
  ==>
  begin
    core_service_credit[c] := 0;
    hub_service_buffer[c].valid := true;
    hub_service_buffer[c].kind := ACQUIRE;
    phase[c] := WAIT_LOCK;
  end;

  rule "core releases the lock"
    phase[c] = HOLD & core_service_credit[c] = 1
  ==>
  begin
    core_service_credit[c] := 0;
    hub_service_buffer[c].valid := true;
    hub_service_buffer[c].kind := RELEASE;
    phase[c] := IDLE;
  end;

  rule "core releases a lock it does not hold"
    FAULTS & phase[c] = IDLE & !expect_error[c] & core_service_credit[c] = 1
  ==>
  begin
    core_service_credit[c] := 0;
    hub_service_buffer[c].valid := true;
    hub_service_buffer[c].kind := RELEASE;
    expect_error[c] := true;
  end;

  rule "core arrives at the barrier"
    phase[c] = IDLE & core_service_credit[c] = 1
  ==>
  begin
    core_service_credit[c] := 0;
    hub_service_buffer[c].valid := true;
    hub_service_buffer[c].kind := ARRIVE;
    phase[c] := WAIT_BARRIER;
  end;

  -- The operand path is folded into one step that needs the destination's
  -- credit, so the send-side buffer and the bus add no states.
  ruleset d : core_t do
    rule "core sends an operand"
      d != c & (phase[c] = IDLE | phase[c] = HOLD) & hub_operand_credit[d] = 1
    ==>
    begin
      hub_operand_credit[d] := 0;
      assert !operand_buffer[d].valid "operand buffer overrun";
      operand_buffer[d].valid := true;
      operand_buffer[d].item := OPERAND;
    end;
  end;

  -- A waiting core reads no operands, but always reads its service buffer
  -- (and a response at the head of its operand buffer when SHARED_CLASS).
  rule "core reads an operand buffer entry"
    operand_buffer[c].valid &
    (phase[c] = IDLE | phase[c] = HOLD | operand_buffer[c].item != OPERAND)
  ==>
  begin
    receive(c, operand_buffer[c].item);
    undefine operand_buffer[c];
    operand_buffer[c].valid := false;
    hub_operand_credit[c] := 1;
  end;

  rule "core reads a service buffer entry"
    service_buffer[c].valid
  ==>
  begin
    receive(c, service_buffer[c].item);
    undefine service_buffer[c];
    service_buffer[c].valid := false;
    hub_service_credit[c] := 1;
  end;

end;

-- ----------------------------------------------------------------------------
-- Hub ports and operand buses
-- ----------------------------------------------------------------------------

ruleset c : core_t do

  rule "sync slot leaves on the service class"
    !SHARED_CLASS & sync_slot[c].valid & hub_service_credit[c] = 1
  ==>
  begin
    hub_service_credit[c] := 0;
    deliver(c, sync_slot[c].item);
    undefine sync_slot[c];
    sync_slot[c].valid := false;
  end;

  rule "sync slot leaves on the operand class"
    SHARED_CLASS & sync_slot[c].valid & hub_operand_credit[c] = 1
  ==>
  begin
    hub_operand_credit[c] := 0;
    deliver(c, sync_slot[c].item);
    undefine sync_slot[c];
    sync_slot[c].valid := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- Manager
-- ----------------------------------------------------------------------------

-- A request is taken only when the core's sync slot is free and no response
-- to that core waits in the walker, so an error answer always finds the slot.
ruleset c : core_t do
  rule "manager takes a request"
    hub_service_buffer[c].valid & !sync_slot[c].valid & !pending[c] & !error_pending[c]
  ==>
  var kind : request_t;
  begin
    kind := hub_service_buffer[c].kind;
    undefine hub_service_buffer[c];
    hub_service_buffer[c].valid := false;
    core_service_credit[c] := 1;

    switch kind
    case ACQUIRE:
      if wait_valid[c] | (lock_held & lock_holder = c) then
        error_pending[c] := true;
      elsif !lock_held then
        assert !lock_queued "free lock with waiters";
        assert ghost_length = 0 "free lock with reference waiters";
        lock_held := true;
        lock_holder := c;
        wait_valid[c] := true;
        wait_barrier[c] := false;
        pending[c] := true;
      else
        if lock_queued then
          next_core[lock_tail] := c;
        else
          lock_head := c;
          lock_queued := true;
        end;
        lock_tail := c;
        wait_valid[c] := true;
        wait_barrier[c] := false;
        ghost_queue[ghost_length] := c;
        ghost_length := ghost_length + 1;
      end;

    case RELEASE:
      if !lock_held | lock_holder != c then
        error_pending[c] := true;
      elsif lock_queued then
        assert ghost_length > 0 "lock list longer than reference";
        assert lock_head = ghost_queue[0] "lock grant out of arrival order";
        lock_holder := lock_head;
        pending[lock_head] := true;
        if lock_head = lock_tail then
          lock_queued := false;
          undefine lock_head;
          undefine lock_tail;
        else
          lock_head := next_core[lock_head];
        end;
        for i : count_t do
          if i + 1 < ghost_length then
            ghost_queue[i] := ghost_queue[i + 1];
          end;
        end;
        undefine ghost_queue[ghost_length - 1];
        ghost_length := ghost_length - 1;
      else
        assert ghost_length = 0 "reference waiters left behind";
        lock_held := false;
        undefine lock_holder;
      end;

    case ARRIVE:
      if wait_valid[c] then
        error_pending[c] := true;
      else
        wait_valid[c] := true;
        wait_barrier[c] := true;
        if barrier_count = TARGET - 1 then
          barrier_count := 0;
          for w : core_t do
            if wait_valid[w] & wait_barrier[w] & !pending[w] then
              pending[w] := true;
            end;
          end;
        else
          barrier_count := barrier_count + 1;
        end;
      end;
    end;
  end;
end;

-- Errors go out ahead of the walker in the cycle they reach the output.
ruleset c : core_t do
  rule "manager answers an error"
    error_pending[c]
  ==>
  begin
    assert !sync_slot[c].valid "error answer finds the sync slot busy";
    error_pending[c] := false;
    sync_slot[c].valid := true;
    sync_slot[c].item := SYNC_ERROR;
  end;
end;

rule "walker sends the farthest pending response"
  exists c : core_t do pending[c] & !sync_slot[c].valid end
==>
var picked : core_t;
var found : boolean;
begin
  found := false;
  for r : rank_t do
    if !found & pending[core_of_rank(r)] & !sync_slot[core_of_rank(r)].valid then
      picked := core_of_rank(r);
      found := true;
    end;
  end;
  sync_slot[picked].valid := true;
  if wait_barrier[picked] then
    sync_slot[picked].item := BARRIER_RELEASE;
  else
    sync_slot[picked].item := LOCK_GRANT;
  end;
  pending[picked] := false;
  wait_valid[picked] := false;
  undefine wait_barrier[picked];
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  for c : core_t do
    phase[c] := IDLE;
    expect_error[c] := false;
    core_service_credit[c] := 1;
    undefine operand_buffer[c];
    operand_buffer[c].valid := false;
    undefine service_buffer[c];
    service_buffer[c].valid := false;
    undefine hub_service_buffer[c];
    hub_service_buffer[c].valid := false;
    hub_operand_credit[c] := 1;
    hub_service_credit[c] := 1;
    undefine sync_slot[c];
    sync_slot[c].valid := false;
    undefine next_core[c];
    wait_valid[c] := false;
    undefine wait_barrier[c];
    pending[c] := false;
    error_pending[c] := false;
  end;
  lock_held := false;
  undefine lock_holder;
  lock_queued := false;
  undefine lock_head;
  undefine lock_tail;
  barrier_count := 0;
  undefine ghost_queue;
  ghost_length := 0;
end;

invariant "at most one core holds the lock"
  holders() <= 1;

invariant "a holding core is the holder of record"
  forall c : core_t do
    phase[c] = HOLD -> (lock_held & lock_holder = c)
  end;

invariant "lock list matches the arrival order"
  (ghost_length = 0) = !lock_queued &
  (lock_queued -> (lock_head = ghost_queue[0] & lock_tail = ghost_queue[ghost_length - 1]));

invariant "a lock waiter is in the list"
  forall c : core_t do
    (wait_valid[c] & !wait_barrier[c] & !pending[c]) ->
      exists i : count_t do i < ghost_length & ghost_queue[i] = c end
  end;

invariant "barrier count equals the unreleased waiters"
  barrier_count = unreleased_waiters();

liveness "every waiting core is answered"
  forall c : core_t do
    phase[c] != WAIT_LOCK & phase[c] != WAIT_BARRIER
  end;
