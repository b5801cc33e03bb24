-- ============================================================================
-- lock_messages.m : ticket lock protocol as port messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS        : 2;
  THREADS      : 3;
  BUCKETS      : 2;
  TICKETS      : 4;
  QUEUE_DEPTH  : 3;
  GRANT_DEPTH  : 2;

type
  port_t       : 0 .. PORTS - 1;
  thread_t     : 0 .. THREADS - 1;
  bucket_t     : scalarset(BUCKETS);
  ticket_t     : 0 .. TICKETS - 1;
  queue_index  : 0 .. QUEUE_DEPTH - 1;
  queue_count  : 0 .. QUEUE_DEPTH;
  grant_index  : 0 .. GRANT_DEPTH - 1;
  grant_count  : 0 .. GRANT_DEPTH;

  op_t         : enum { LOCK, UNLOCK };
  phase_t      : enum { IDLE, READY, WAITING, HOLDING };
  entry_state  : enum { FREE, WAITS, HOLDS };

  -- The injected flag marks a repeated LOCK or a stray UNLOCK. It is never
  -- read by the lock unit, only by the checks.
  request_t : record
    op         : op_t;
    thread     : thread_t;
    bucket     : bucket_t;
    ticket     : ticket_t;
    injected   : boolean;
  end;

  grant_t : record
    thread     : thread_t;
    ticket     : ticket_t;
  end;

  thread_state_t : record
    phase      : phase_t;
    bucket     : bucket_t;
    ticket     : ticket_t;
    owns       : boolean;
    held_bucket : bucket_t;
    held_ticket : ticket_t;
  end;

  entry_t : record
    state      : entry_state;
    bucket     : bucket_t;
    ticket     : ticket_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  threads       : array [thread_t] of thread_state_t;
  next_ticket   : array [bucket_t] of ticket_t;
  now_serving   : array [bucket_t] of ticket_t;
  waiters       : array [thread_t] of entry_t;
  queue         : array [port_t] of array [queue_index] of request_t;
  queue_used    : array [port_t] of queue_count;
  grants        : array [port_t] of array [grant_index] of grant_t;
  grants_used   : array [port_t] of grant_count;
  stray_sent    : boolean;
  repeat_sent   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- Port 0 carries threads 0 and 1, port 1 carries thread 2.
function port_of(t : thread_t) : port_t;
begin
  if t < 2 then
    return 0;
  else
    return 1;
  endif;
end;

function next_value(v : ticket_t) : ticket_t;
begin
  return (v + 1) % TICKETS;
end;

procedure send(t : thread_t; op : op_t; injected : boolean);
var
  p : port_t;
begin
  p := port_of(t);
  assert queue_used[p] < QUEUE_DEPTH "request queue overflow";
  queue[p][queue_used[p]].op       := op;
  queue[p][queue_used[p]].thread   := t;
  queue[p][queue_used[p]].bucket   := threads[t].bucket;
  queue[p][queue_used[p]].ticket   := threads[t].ticket;
  queue[p][queue_used[p]].injected := injected;
  queue_used[p] := queue_used[p] + 1;
end;

procedure pop_request(p : port_t);
begin
  for i : queue_index do
    if i + 1 < queue_used[p] then
      queue[p][i] := queue[p][i + 1];
    endif;
  endfor;
  queue_used[p] := queue_used[p] - 1;
  undefine queue[p][queue_used[p]];
end;

-- A grant is issued when now-serving of the bucket equals the ticket, so
-- grants of a bucket leave in ticket order and the holder's ticket is always
-- now-serving.
procedure grant(t : thread_t; b : bucket_t; v : ticket_t);
var
  p : port_t;
begin
  assert now_serving[b] = v "grant out of ticket order";
  for other : thread_t do
    if other != t & threads[other].owns & threads[other].held_bucket = b then
      error "two holders of one bucket";
    endif;
  endfor;
  assert !threads[t].owns "second grant to a holder";
  threads[t].owns        := true;
  threads[t].held_bucket := b;
  threads[t].held_ticket := v;
  p := port_of(t);
  assert grants_used[p] < GRANT_DEPTH "grant queue overflow";
  grants[p][grants_used[p]].thread   := t;
  grants[p][grants_used[p]].ticket   := v;
  grants_used[p] := grants_used[p] + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for t : thread_t do
    threads[t].phase    := IDLE;
    undefine threads[t].bucket;
    undefine threads[t].ticket;
    threads[t].owns     := false;
    undefine threads[t].held_bucket;
    undefine threads[t].held_ticket;
    waiters[t].state    := FREE;
    undefine waiters[t].bucket;
    undefine waiters[t].ticket;
  endfor;
  for b : bucket_t do
    next_ticket[b] := 0;
    now_serving[b] := 0;
  endfor;
  for p : port_t do
    undefine queue[p];
    queue_used[p]  := 0;
    undefine grants[p];
    grants_used[p] := 0;
  endfor;
  stray_sent  := false;
  repeat_sent := false;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher
-- ----------------------------------------------------------------------------

ruleset t : thread_t; b : bucket_t do
  rule "dispatcher draws a ticket"
    threads[t].phase = IDLE
  ==>
  begin
    threads[t].phase    := READY;
    threads[t].bucket   := b;
    threads[t].ticket   := next_ticket[b];
    next_ticket[b]      := next_value(next_ticket[b]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Threads
-- ----------------------------------------------------------------------------

ruleset t : thread_t do

  rule "thread sends LOCK"
    threads[t].phase = READY & queue_used[port_of(t)] < QUEUE_DEPTH
  ==>
  begin
    send(t, LOCK, false);
    threads[t].phase := WAITING;
  end;

  rule "thread repeats its LOCK"
    threads[t].phase = WAITING & !repeat_sent
      & queue_used[port_of(t)] < QUEUE_DEPTH
  ==>
  begin
    send(t, LOCK, true);
    repeat_sent := true;
  end;

  rule "thread sends UNLOCK"
    threads[t].phase = HOLDING & queue_used[port_of(t)] < QUEUE_DEPTH
  ==>
  begin
    send(t, UNLOCK, false);
    threads[t].phase := IDLE;
    undefine threads[t].bucket;
    undefine threads[t].ticket;
  end;

  -- The stray UNLOCK follows the thread's own UNLOCK directly on its port.
  rule "thread sends UNLOCK twice"
    threads[t].phase = HOLDING & !stray_sent
      & queue_used[port_of(t)] + 1 < QUEUE_DEPTH
  ==>
  begin
    send(t, UNLOCK, false);
    send(t, UNLOCK, true);
    threads[t].phase := IDLE;
    undefine threads[t].bucket;
    undefine threads[t].ticket;
    stray_sent := true;
  end;

end;

-- Grants reach the threads of a port in issue order.
ruleset p : port_t do
  rule "thread receives a grant"
    grants_used[p] > 0
  ==>
  var
    g : grant_t;
  begin
    g := grants[p][0];
    for i : grant_index do
      if i + 1 < grants_used[p] then
        grants[p][i] := grants[p][i + 1];
      endif;
    endfor;
    grants_used[p] := grants_used[p] - 1;
    undefine grants[p][grants_used[p]];

    if threads[g.thread].phase = WAITING & threads[g.thread].ticket = g.ticket then
      threads[g.thread].phase := HOLDING;
    else
      error "grant that the thread does not expect";
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lock unit
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "lock unit takes a request"
    queue_used[p] > 0
  ==>
  var
    r              : request_t;
    dropped        : boolean;
    serving_before : array [bucket_t] of ticket_t;
    waiters_before : array [thread_t] of entry_t;
    threads_before : array [thread_t] of thread_state_t;
  begin
    r := queue[p][0];
    dropped := false;
    serving_before := now_serving;
    waiters_before := waiters;
    threads_before := threads;
    pop_request(p);

    if r.op = UNLOCK then
      if waiters[r.thread].state = HOLDS & waiters[r.thread].bucket = r.bucket
         & waiters[r.thread].ticket = r.ticket then
        assert !r.injected "stray UNLOCK advanced now-serving";
        assert now_serving[r.bucket] = r.ticket "holder's ticket is not now-serving";
        threads[r.thread].owns := false;
        undefine threads[r.thread].held_bucket;
        undefine threads[r.thread].held_ticket;
        waiters[r.thread].state := FREE;
        undefine waiters[r.thread].bucket;
        undefine waiters[r.thread].ticket;
        now_serving[r.bucket] := next_value(r.ticket);
        for w : thread_t do
          if waiters[w].state = WAITS & waiters[w].bucket = r.bucket
             & waiters[w].ticket = now_serving[r.bucket] then
            waiters[w].state := HOLDS;
            grant(w, r.bucket, now_serving[r.bucket]);
          endif;
        endfor;
      else
        assert r.injected "valid UNLOCK dropped";
        dropped := true;
      endif;
    else
      if waiters[r.thread].state != FREE then
        assert r.injected "valid LOCK dropped";
        dropped := true;
      elsif now_serving[r.bucket] = r.ticket then
        waiters[r.thread].state  := HOLDS;
        waiters[r.thread].bucket := r.bucket;
        waiters[r.thread].ticket := r.ticket;
        assert !r.injected "repeated LOCK granted";
        grant(r.thread, r.bucket, r.ticket);
      else
        assert !r.injected "repeated LOCK took a waiter entry";
        waiters[r.thread].state  := WAITS;
        waiters[r.thread].bucket := r.bucket;
        waiters[r.thread].ticket := r.ticket;
      endif;
    endif;

    if dropped then
      assert now_serving = serving_before & waiters = waiters_before
             & threads = threads_before "dropped request changed the state";
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "holder holds the ticket equal to now-serving"
  forall t : thread_t do
    threads[t].owns -> now_serving[threads[t].held_bucket] = threads[t].held_ticket
  endforall;

invariant "at most one holder per bucket"
  forall t : thread_t do
    forall u : thread_t do
      (t != u & threads[t].owns & threads[u].owns)
        -> threads[t].held_bucket != threads[u].held_bucket
    endforall
  endforall;

invariant "a waiting entry belongs to a waiting thread"
  forall t : thread_t do
    waiters[t].state = WAITS -> (threads[t].phase = WAITING
                                 & threads[t].bucket = waiters[t].bucket
                                 & threads[t].ticket = waiters[t].ticket)
  endforall;

invariant "a holding entry belongs to the holder"
  forall t : thread_t do
    waiters[t].state = HOLDS -> (threads[t].owns
                                 & threads[t].held_bucket = waiters[t].bucket
                                 & threads[t].held_ticket = waiters[t].ticket)
  endforall;

ruleset t : thread_t do
  liveness "every drawn ticket is granted" threads[t].phase != WAITING;
end;
