-- ============================================================================
-- lock_pipeline.m : lock pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORTS        : 2;
  THREADS      : 3;
  BUCKETS      : 2;
  TICKETS      : 4;

type
  port_t       : 0 .. PORTS - 1;
  thread_t     : 0 .. THREADS - 1;
  bucket_t     : scalarset(BUCKETS);
  ticket_t     : 0 .. TICKETS - 1;

  op_t         : enum { LOCK, UNLOCK };
  phase_t      : enum { IDLE, READY, WAITING, HOLDING, REPEATING };
  entry_state  : enum { FREE, WAITS, HOLDS };

  -- Both buckets share counter row 0, bucket b in byte lane b.
  row_t        : array [bucket_t] of ticket_t;

  request_t : record
    valid      : boolean;
    op         : op_t;
    thread     : thread_t;
    bucket     : bucket_t;
    ticket     : ticket_t;
    injected   : boolean;
  end;

  -- The expected fields are the reference lock unit's result for the
  -- operation, taken when the arbiter picks it.
  stage2_t : record
    valid          : boolean;
    op             : op_t;
    thread         : thread_t;
    bucket         : bucket_t;
    ticket         : ticket_t;
    expected_row   : row_t;
    expected_drop  : boolean;
    expected_grant : boolean;
    expected_to    : thread_t;
  end;

  stage3_t : record
    valid          : boolean;
    op             : op_t;
    row            : row_t;
    grant          : boolean;
    thread         : thread_t;
    match          : array [thread_t] of boolean;
    expected_grant : boolean;
    expected_to    : thread_t;
  end;

  entry_t : record
    state      : entry_state;
    bucket     : bucket_t;
    ticket     : ticket_t;
  end;

  thread_state_t : record
    phase      : phase_t;
    bucket     : bucket_t;
    ticket     : ticket_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Environment
  threads        : array [thread_t] of thread_state_t;
  next_ticket    : array [bucket_t] of ticket_t;
  stray_sent     : boolean;
  repeat_sent    : boolean;

  -- Lock unit
  head           : array [port_t] of request_t;
  last_port      : port_t;
  stage2         : stage2_t;
  read_data      : row_t;
  stage3         : stage3_t;
  counter_row    : row_t;
  waiters        : array [thread_t] of entry_t;

  -- Reference lock unit, as in the message model
  ref_serving    : row_t;
  ref_waiters    : array [thread_t] of entry_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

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
  assert !head[p].valid "port register overwritten";
  head[p].valid    := true;
  head[p].op       := op;
  head[p].thread   := t;
  head[p].bucket   := threads[t].bucket;
  head[p].ticket   := threads[t].ticket;
  head[p].injected := injected;
end;

procedure clear_entry(var e : entry_t);
begin
  e.state := FREE;
  undefine e.bucket;
  undefine e.ticket;
end;

-- Reference lock unit. Applies one operation at once and records its result
-- in the stage 2 register.
procedure reference(r : request_t; var s : stage2_t);
begin
  s.expected_row   := ref_serving;
  s.expected_drop  := false;
  s.expected_grant := false;
  undefine s.expected_to;

  if r.op = UNLOCK then
    if ref_waiters[r.thread].state = HOLDS & ref_waiters[r.thread].bucket = r.bucket
       & ref_waiters[r.thread].ticket = r.ticket then
      assert !r.injected "stray UNLOCK advanced now-serving";
      clear_entry(ref_waiters[r.thread]);
      ref_serving[r.bucket] := next_value(r.ticket);
      for w : thread_t do
        if ref_waiters[w].state = WAITS & ref_waiters[w].bucket = r.bucket
           & ref_waiters[w].ticket = ref_serving[r.bucket] then
          ref_waiters[w].state := HOLDS;
          s.expected_grant := true;
          s.expected_to    := w;
        endif;
      endfor;
    else
      assert r.injected "valid UNLOCK dropped";
      s.expected_drop := true;
    endif;
  else
    if ref_waiters[r.thread].state != FREE then
      assert r.injected "valid LOCK dropped";
      s.expected_drop := true;
    else
      ref_waiters[r.thread].bucket := r.bucket;
      ref_waiters[r.thread].ticket := r.ticket;
      if ref_serving[r.bucket] = r.ticket then
        ref_waiters[r.thread].state := HOLDS;
        s.expected_grant := true;
        s.expected_to    := r.thread;
      else
        ref_waiters[r.thread].state := WAITS;
      endif;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start, after the counter sweep
-- ----------------------------------------------------------------------------

startstate
begin
  for t : thread_t do
    threads[t].phase := IDLE;
    undefine threads[t].bucket;
    undefine threads[t].ticket;
    clear_entry(waiters[t]);
    clear_entry(ref_waiters[t]);
  endfor;
  for b : bucket_t do
    next_ticket[b] := 0;
    counter_row[b] := 0;
    ref_serving[b] := 0;
  endfor;
  for p : port_t do
    undefine head[p];
    head[p].valid := false;
  endfor;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine read_data;
  last_port   := PORTS - 1;
  stray_sent  := false;
  repeat_sent := false;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher and threads
-- ----------------------------------------------------------------------------

ruleset t : thread_t; b : bucket_t do
  rule "dispatcher draws a ticket"
    threads[t].phase = IDLE
  ==>
  begin
    threads[t].phase  := READY;
    threads[t].bucket := b;
    threads[t].ticket := next_ticket[b];
    next_ticket[b]    := next_value(next_ticket[b]);
  end;
end;

ruleset t : thread_t do

  rule "thread sends LOCK"
    threads[t].phase = READY & !head[port_of(t)].valid
  ==>
  begin
    send(t, LOCK, false);
    threads[t].phase := WAITING;
  end;

  rule "thread repeats its LOCK"
    threads[t].phase = WAITING & !repeat_sent & !head[port_of(t)].valid
  ==>
  begin
    send(t, LOCK, true);
    repeat_sent := true;
  end;

  rule "thread sends UNLOCK"
    threads[t].phase = HOLDING & !head[port_of(t)].valid
  ==>
  begin
    send(t, UNLOCK, false);
    threads[t].phase := IDLE;
    undefine threads[t].bucket;
    undefine threads[t].ticket;
  end;

  rule "thread sends UNLOCK and keeps a copy"
    threads[t].phase = HOLDING & !stray_sent & !head[port_of(t)].valid
  ==>
  begin
    send(t, UNLOCK, false);
    threads[t].phase := REPEATING;
    stray_sent := true;
  end;

  rule "thread sends the copy"
    threads[t].phase = REPEATING & !head[port_of(t)].valid
  ==>
  begin
    send(t, UNLOCK, true);
    threads[t].phase := IDLE;
    undefine threads[t].bucket;
    undefine threads[t].ticket;
  end;

end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

rule "clock"
  head[0].valid | head[1].valid | stage2.valid | stage3.valid
==>
var
  -- cycle 1
  take          : boolean;
  chosen        : port_t;
  candidate     : port_t;
  found_unlock  : boolean;
  found_lock    : boolean;
  unlock_port   : port_t;
  lock_port     : port_t;
  next_stage2   : stage2_t;

  -- cycle 2
  row_value     : row_t;
  write_enable  : boolean;
  accept        : boolean;
  next_stage3   : stage3_t;
  next_waiters  : array [thread_t] of entry_t;
  written       : array [thread_t] of boolean;

  -- cycle 3
  grant_valid   : boolean;
  grant_thread  : thread_t;
  matches       : 0 .. THREADS;
begin
  next_waiters := waiters;
  for t : thread_t do
    written[t] := false;
  endfor;

  -- Cycle 3: pick and grant
  grant_valid := false;
  undefine grant_thread;
  if stage3.valid then
    if stage3.op = LOCK then
      if stage3.grant then
        grant_valid  := true;
        grant_thread := stage3.thread;
      endif;
    else
      matches := 0;
      for w : thread_t do
        if stage3.match[w] then
          matches := matches + 1;
          if !grant_valid then
            grant_valid  := true;
            grant_thread := w;
          endif;
        endif;
      endfor;
      assert matches <= 1 "two waiters matched one release";
      if grant_valid then
        assert waiters[grant_thread].state = WAITS "picked entry is not waiting";
        next_waiters[grant_thread].state := HOLDS;
        written[grant_thread] := true;
      endif;
    endif;

    assert grant_valid = stage3.expected_grant "grant differs from the reference";
    if grant_valid then
      assert grant_thread = stage3.expected_to "grant to another thread than the reference";
      assert threads[grant_thread].phase = WAITING "grant that the thread does not expect";
      threads[grant_thread].phase := HOLDING;
    endif;
  endif;

  -- Cycle 2: read, forward, compare, match
  write_enable := false;
  if stage2.valid then
    if stage3.valid then
      row_value := stage3.row;
    else
      row_value := read_data;
    endif;
    for b : bucket_t do
      assert !isundefined(row_value[b]) "undefined read data used";
    endfor;
    assert row_value = stage2.expected_row "now-serving row differs from the reference";

    next_stage3.valid  := true;
    next_stage3.op     := stage2.op;
    next_stage3.thread := stage2.thread;
    next_stage3.row    := row_value;
    next_stage3.grant  := false;
    next_stage3.expected_grant := stage2.expected_grant;
    if stage2.expected_grant then
      next_stage3.expected_to := stage2.expected_to;
    else
      undefine next_stage3.expected_to;
    endif;
    for w : thread_t do
      next_stage3.match[w] := false;
    endfor;

    if stage2.op = UNLOCK then
      accept := waiters[stage2.thread].state = HOLDS
                & waiters[stage2.thread].bucket = stage2.bucket
                & waiters[stage2.thread].ticket = stage2.ticket;
      assert accept != stage2.expected_drop "UNLOCK drop differs from the reference";
      if accept then
        write_enable := true;
        next_stage3.row[stage2.bucket] := next_value(stage2.ticket);
        assert !written[stage2.thread] "two writes to one waiter entry";
        clear_entry(next_waiters[stage2.thread]);
        written[stage2.thread] := true;
        for w : thread_t do
          next_stage3.match[w] := waiters[w].state = WAITS
                                  & waiters[w].bucket = stage2.bucket
                                  & waiters[w].ticket = next_value(stage2.ticket);
        endfor;
      endif;
    else
      if waiters[stage2.thread].state != FREE then
        assert stage2.expected_drop "LOCK dropped against the reference";
      else
        assert !stage2.expected_drop "LOCK kept against the reference";
        assert !written[stage2.thread] "two writes to one waiter entry";
        next_waiters[stage2.thread].bucket := stage2.bucket;
        next_waiters[stage2.thread].ticket := stage2.ticket;
        written[stage2.thread] := true;
        if row_value[stage2.bucket] = stage2.ticket then
          next_stage3.grant := true;
          next_waiters[stage2.thread].state := HOLDS;
        else
          next_waiters[stage2.thread].state := WAITS;
        endif;
      endif;
    endif;
  else
    undefine next_stage3;
    next_stage3.valid := false;
  endif;

  -- Cycle 1: arbiter, UNLOCK before LOCK, round robin within each
  found_unlock := false;
  found_lock   := false;
  undefine unlock_port;
  undefine lock_port;
  for step : 1 .. PORTS do
    candidate := (last_port + step) % PORTS;
    if head[candidate].valid then
      if head[candidate].op = UNLOCK & !found_unlock then
        found_unlock := true;
        unlock_port  := candidate;
      elsif head[candidate].op = LOCK & !found_lock then
        found_lock := true;
        lock_port  := candidate;
      endif;
    endif;
  endfor;
  take := found_unlock | found_lock;
  undefine next_stage2;
  next_stage2.valid := false;
  if take then
    if found_unlock then
      chosen := unlock_port;
    else
      chosen := lock_port;
    endif;
    next_stage2.valid  := true;
    next_stage2.op     := head[chosen].op;
    next_stage2.thread := head[chosen].thread;
    next_stage2.bucket := head[chosen].bucket;
    next_stage2.ticket := head[chosen].ticket;
    reference(head[chosen], next_stage2);
    last_port := chosen;
    undefine head[chosen];
    head[chosen].valid := false;
  endif;

  -- Edge: the macro samples the read address of cycle 1 and the write of
  -- cycle 2. A read of the row written on the same edge is undefined.
  if take & !write_enable then
    read_data := counter_row;
  else
    undefine read_data;
  endif;
  if write_enable then
    counter_row[stage2.bucket] := next_value(stage2.ticket);
  endif;

  for t : thread_t do
    if next_waiters[t].state = FREE then
      clear_entry(next_waiters[t]);
    endif;
  endfor;
  waiters := next_waiters;
  stage3  := next_stage3;
  stage2  := next_stage2;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "at most one holder per bucket"
  forall t : thread_t do
    forall u : thread_t do
      (t != u & threads[t].phase = HOLDING & threads[u].phase = HOLDING)
        -> threads[t].bucket != threads[u].bucket
    endforall
  endforall;

invariant "holder holds the ticket equal to now-serving"
  forall t : thread_t do
    threads[t].phase = HOLDING -> ref_serving[threads[t].bucket] = threads[t].ticket
  endforall;

invariant "pipeline and reference agree on the waiter table when idle"
  (!stage2.valid & !stage3.valid) -> waiters = ref_waiters;

invariant "counter row equals the reference when idle"
  (!stage2.valid & !stage3.valid) -> counter_row = ref_serving;

ruleset t : thread_t do
  liveness "every drawn ticket is granted" threads[t].phase != WAITING;
end;
