-- ============================================================================
-- rmu_messages.m
-- Crossing, release and rollback messages of the RMU
-- ============================================================================

const
  CHANNELS:     1;
  P:            2;
  R:            2;
  FAST_DEPTH:   2;
  CHECK_DEPTH:  1;
  INTERVALS:    8;
  SEQS:         4;

type
  channel_t:   scalarset(CHANNELS);
  interval_t:  0..INTERVALS-1;
  seq_t:       0..SEQS-1;
  hold_t:      0..P-1;
  ring_t:      0..R-1;
  epoch_t:     0..1;

  kind_t:  enum { held_write, record_entry };
  mode_t:  enum { intake_reset, intake_wait, intake_run, intake_acked };
  phase_t: enum { rb_idle, rb_drain, rb_request, rb_lower };

  -- Crossing entries
  fast_entry_t: record
    kind:      kind_t;
    epoch:     epoch_t;
    interval:  interval_t;
    seq:       seq_t;
    corrupt:   boolean;
  end;

  check_entry_t: record
    epoch:     epoch_t;
    interval:  interval_t;
  end;

  fast_fifo_t: record
    count:  0..FAST_DEPTH;
    entry:  array[0..FAST_DEPTH-1] of fast_entry_t;
  end;

  check_fifo_t: record
    count:  0..CHECK_DEPTH;
    entry:  array[0..CHECK_DEPTH-1] of check_entry_t;
  end;

  -- Intakes
  fast_intake_t: record
    mode:           mode_t;
    interval:       interval_t;
    epoch:          epoch_t;
    wseq:           seq_t;
    stores:         0..P;
    ack:            boolean;
    rel_copy:       seq_t;
  end;

  check_intake_t: record
    mode:           mode_t;
    interval:       interval_t;
    epoch:          epoch_t;
    ack:            boolean;
  end;

  -- Fabric side
  payload_t: record
    epoch:     epoch_t;
    interval:  interval_t;
    wseq:      seq_t;
  end;

  hold_entry_t: record
    held:      boolean;
    last:      boolean;
    seq:       seq_t;
    verified:  boolean;
  end;

  fast_slot_t: record
    valid:       boolean;
    interval:    interval_t;
    corrupt:     boolean;
    has_writes:  boolean;
  end;

  check_slot_t: record
    valid:     boolean;
    interval:  interval_t;
  end;

  fab_t: record
    verified:        interval_t;
    epoch:           epoch_t;
    failed:          boolean;
    phase:           phase_t;
    again:           boolean;
    req:             boolean;
    payload:         payload_t;
    hold:            array[hold_t] of hold_entry_t;
    hold_wseq:       seq_t;
    rel_seq:         seq_t;
    matched:         0..P;
    pending_writes:  boolean;
    fast_ring:       array[ring_t] of fast_slot_t;
    check_ring:      array[ring_t] of check_slot_t;
    fast_slot:       ring_t;
    check_slot:      ring_t;
    progressed:      boolean;
  end;

var
  fast:            array[channel_t] of fast_intake_t;
  check:           array[channel_t] of check_intake_t;
  fast_fifo:       array[channel_t] of fast_fifo_t;
  check_fifo:      array[channel_t] of check_fifo_t;
  fab:             array[channel_t] of fab_t;

  reset_a:         boolean;
  reset_b:         boolean;
  reset_fab:       boolean;
  a_reset_in_fab:  boolean;
  b_reset_in_fab:  boolean;
  fab_reset_in_a:  boolean;
  fab_reset_in_b:  boolean;


  quiet:           boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function interval_diff(a: interval_t; b: interval_t): interval_t;
begin
  return (a + INTERVALS - b) % INTERVALS;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function next_interval(a: interval_t): interval_t;
begin
  return (a + 1) % INTERVALS;
end;

function next_seq(a: seq_t): seq_t;
begin
  return (a + 1) % SEQS;
end;

function window_open(n: interval_t; verified: interval_t): boolean;
begin
  return interval_diff(n, verified) < R;
end;

function fast_active(): boolean;
begin
  return !reset_a & !fab_reset_in_a;
end;

function check_active(): boolean;
begin
  return !reset_b & !fab_reset_in_b;
end;

function fab_active(): boolean;
begin
  return !reset_fab;
end;

function held_count(c: channel_t): 0..P;
var n: 0..P;
begin
  n := 0;
  for s: hold_t do
    if fab[c].hold[s].held then
      n := n + 1;
    end;
  end;
  return n;
end;

function matched_count(c: channel_t): 0..P;
var n: 0..P;
begin
  n := 0;
  for s: hold_t do
    if fab[c].hold[s].held then
      if fab[c].hold[s].verified & fab[c].hold[s].last then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Crossing queues
procedure push_fast(c: channel_t; e: fast_entry_t);
begin
  assert fast_fifo[c].count < FAST_DEPTH "fast crossing overrun";
  fast_fifo[c].entry[fast_fifo[c].count] := e;
  fast_fifo[c].count := fast_fifo[c].count + 1;
end;

procedure pop_fast(c: channel_t);
begin
  for i := 1 to FAST_DEPTH-1 do
    if i < fast_fifo[c].count then
      fast_fifo[c].entry[i-1] := fast_fifo[c].entry[i];
    end;
  end;
  fast_fifo[c].count := fast_fifo[c].count - 1;
  undefine fast_fifo[c].entry[fast_fifo[c].count];
end;

procedure push_check(c: channel_t; e: check_entry_t);
begin
  assert check_fifo[c].count < CHECK_DEPTH "checker crossing overrun";
  check_fifo[c].entry[check_fifo[c].count] := e;
  check_fifo[c].count := check_fifo[c].count + 1;
end;

procedure pop_check(c: channel_t);
begin
  check_fifo[c].count := 0;
  undefine check_fifo[c].entry[0];
end;

-- Domain resets
procedure clear_fast_side(c: channel_t);
begin
  undefine fast[c];
  fast[c].mode := intake_reset;
  fast[c].ack := false;
  undefine fast_fifo[c];
  fast_fifo[c].count := 0;
end;

procedure clear_check_side(c: channel_t);
begin
  undefine check[c];
  check[c].mode := intake_reset;
  check[c].ack := false;
  undefine check_fifo[c];
  check_fifo[c].count := 0;
end;

procedure clear_rings(c: channel_t);
begin
  for s: ring_t do
    undefine fab[c].fast_ring[s];
    fab[c].fast_ring[s].valid := false;
    undefine fab[c].check_ring[s];
    fab[c].check_ring[s].valid := false;
  end;
  fab[c].fast_slot := 0;
  fab[c].check_slot := 0;
end;

procedure clear_fab(c: channel_t);
begin
  fab[c].verified := INTERVALS - 1;
  fab[c].epoch := 0;
  fab[c].failed := true;
  fab[c].phase := rb_drain;
  fab[c].again := false;
  fab[c].req := false;
  undefine fab[c].payload;
  for s: hold_t do
    undefine fab[c].hold[s];
    fab[c].hold[s].held := false;
  end;
  fab[c].hold_wseq := 0;
  fab[c].rel_seq := 0;
  fab[c].matched := 0;
  fab[c].pending_writes := false;
  clear_rings(c);
end;

procedure release_intakes();
begin
  for c: channel_t do
    if fast[c].mode = intake_reset & !reset_a & !fab_reset_in_a then
      fast[c].mode := intake_wait;
    end;
    if check[c].mode = intake_reset & !reset_b & !fab_reset_in_b then
      check[c].mode := intake_wait;
    end;
  end;
end;

-- Rollback causes
procedure begin_rollback(c: channel_t);
begin
  fab[c].failed := true;
  if fab[c].phase = rb_idle then
    fab[c].phase := rb_drain;
  elsif fab[c].phase != rb_drain then
    fab[c].again := true;
  end;
end;

-- Verdict
procedure compare(c: channel_t; n: interval_t; corrupt: boolean;
                  has_writes: boolean; check_n: interval_t);
begin
  assert n = check_n "records paired out of step";
  if !corrupt & n = next_interval(fab[c].verified) then
    fab[c].verified := n;
    cover n = 0 "V wraps to 0";
    if quiet then
      fab[c].progressed := true;
    end;
    for i := 0 to FAST_DEPTH-1 do
      if i < fast_fifo[c].count then
        assert !(fast_fifo[c].entry[i].kind = held_write
                 & fast_fifo[c].entry[i].epoch = fab[c].epoch)
          "match while a write of the interval is still in its crossing";
      end;
    end;
    if has_writes then
      assert fab[c].matched < P "matched count overflow";
      fab[c].matched := fab[c].matched + 1;
      for s: hold_t do
        if fab[c].hold[s].held then
          if !fab[c].hold[s].verified then
            fab[c].hold[s].verified := true;
          end;
        end;
      end;
    end;
  else
    assert corrupt "mismatch of two good records";
    cover true "mismatch";
    begin_rollback(c);
  end;
end;

-- ============================================================================
-- Fast intake (clk_a)
-- ============================================================================

ruleset c: channel_t do

  rule "fast held write"
    fast_active() & fast[c].mode = intake_run & fast[c].stores < P
    & fast_fifo[c].count < FAST_DEPTH
    & seq_diff(fast[c].wseq, fast[c].rel_copy) < P
    & window_open(fast[c].interval, fab[c].verified)
  ==>
  var e: fast_entry_t;
  begin
    undefine e;
    e.kind := held_write;
    e.epoch := fast[c].epoch;
    e.seq := fast[c].wseq;
    push_fast(c, e);
    fast[c].wseq := next_seq(fast[c].wseq);
    fast[c].stores := fast[c].stores + 1;
  end;

  ruleset corrupt: boolean do
    rule "fast close"
      fast_active() & fast[c].mode = intake_run
      & fast_fifo[c].count < FAST_DEPTH
      & window_open(fast[c].interval, fab[c].verified)
      & (!corrupt | !quiet)
    ==>
    var e: fast_entry_t;
    begin
      undefine e;
      e.kind := record_entry;
      e.epoch := fast[c].epoch;
      e.interval := fast[c].interval;
      e.corrupt := corrupt;
      push_fast(c, e);
      fast[c].interval := next_interval(fast[c].interval);
      fast[c].stores := 0;
    end;
  end;

  rule "fast sees request"
    fast_active() & (fast[c].mode = intake_wait | fast[c].mode = intake_run)
    & fab[c].req
  ==>
  begin
    assert !isundefined(fab[c].payload.interval) "request without payload";
    fast[c].interval := fab[c].payload.interval;
    fast[c].epoch := fab[c].payload.epoch;
    fast[c].wseq := fab[c].payload.wseq;
    fast[c].stores := 0;
    fast[c].mode := intake_acked;
    fast[c].ack := true;
  end;

  -- Release is blocked for the whole rollback, so the copy of rel_seq settles
  -- long before the request falls. Resume waits for a synchronized copy.
  rule "fast sees request fall"
    fast_active() & fast[c].mode = intake_acked & !fab[c].req
    & !isundefined(fast[c].rel_copy)
  ==>
  begin
    fast[c].mode := intake_run;
    fast[c].ack := false;
  end;

  rule "fast release sequence return"
    fast_active() & fast[c].mode != intake_reset
    & (isundefined(fast[c].rel_copy) | fast[c].rel_copy != fab[c].rel_seq)
  ==>
  begin
    fast[c].rel_copy := fab[c].rel_seq;
  end;

end;

-- ============================================================================
-- Checker intake (clk_b)
-- ============================================================================

ruleset c: channel_t do

  rule "checker close"
    check_active() & check[c].mode = intake_run
    & check_fifo[c].count < CHECK_DEPTH
    & window_open(check[c].interval, fab[c].verified)
  ==>
  var e: check_entry_t;
  begin
    e.epoch := check[c].epoch;
    e.interval := check[c].interval;
    push_check(c, e);
    check[c].interval := next_interval(check[c].interval);
  end;

  rule "checker sees request"
    check_active() & (check[c].mode = intake_wait | check[c].mode = intake_run)
    & fab[c].req
  ==>
  begin
    assert !isundefined(fab[c].payload.interval) "request without payload";
    check[c].interval := fab[c].payload.interval;
    check[c].epoch := fab[c].payload.epoch;
    check[c].mode := intake_acked;
    check[c].ack := true;
  end;

  rule "checker sees request fall"
    check_active() & check[c].mode = intake_acked & !fab[c].req
  ==>
  begin
    check[c].mode := intake_run;
    check[c].ack := false;
  end;

end;

-- ============================================================================
-- Fabric (clk_fab)
-- ============================================================================

ruleset c: channel_t do

  -- Entries popped while the failed flag is set are discarded whatever their
  -- epoch, because the hold write pointer is about to be reloaded.
  rule "fab takes fast entry"
    fab_active() & !a_reset_in_fab & fast_fifo[c].count > 0
  ==>
  var e: fast_entry_t;
  var slot: hold_t;
  var last_slot: hold_t;
  var ring_slot: ring_t;
  begin
    e := fast_fifo[c].entry[0];
    pop_fast(c);
    cover fab[c].failed & e.kind = held_write "held write discarded in rollback";

    if !fab[c].failed & e.epoch = fab[c].epoch then
      if e.kind = held_write then
        assert e.seq = fab[c].hold_wseq "held write out of sequence";
        slot := fab[c].hold_wseq % P;
        assert !fab[c].hold[slot].held "hold entry owned by both sides";
        fab[c].hold[slot].held := true;
        fab[c].hold[slot].last := false;
        fab[c].hold[slot].seq := e.seq;
        fab[c].hold[slot].verified := false;
        fab[c].hold_wseq := next_seq(fab[c].hold_wseq);
        fab[c].pending_writes := true;
      else
        assert interval_diff(e.interval, fab[c].verified) >= 1
               & interval_diff(e.interval, fab[c].verified) < R
          "fast record outside the interval window";
        if fab[c].pending_writes then
          last_slot := seq_diff(fab[c].hold_wseq, 1) % P;
          assert fab[c].hold[last_slot].held & !fab[c].hold[last_slot].last
            "record behind a write of another interval";
          fab[c].hold[last_slot].last := true;
        end;
        ring_slot := fab[c].fast_slot;
        if fab[c].check_ring[ring_slot].valid then
          compare(c, e.interval, e.corrupt, fab[c].pending_writes,
                  fab[c].check_ring[ring_slot].interval);
          undefine fab[c].check_ring[ring_slot];
          fab[c].check_ring[ring_slot].valid := false;
        else
          assert !fab[c].fast_ring[ring_slot].valid "fast ring slot overrun";
          fab[c].fast_ring[ring_slot].valid := true;
          fab[c].fast_ring[ring_slot].interval := e.interval;
          fab[c].fast_ring[ring_slot].corrupt := e.corrupt;
          fab[c].fast_ring[ring_slot].has_writes := fab[c].pending_writes;
        end;
        fab[c].pending_writes := false;
        fab[c].fast_slot := (ring_slot + 1) % R;
      end;
    end;
  end;

  rule "fab takes checker record"
    fab_active() & !b_reset_in_fab & check_fifo[c].count > 0
  ==>
  var e: check_entry_t;
  var ring_slot: ring_t;
  begin
    e := check_fifo[c].entry[0];
    pop_check(c);

    if !fab[c].failed & e.epoch = fab[c].epoch then
      assert interval_diff(e.interval, fab[c].verified) >= 1
             & interval_diff(e.interval, fab[c].verified) < R
        "checker record outside the interval window";

      ring_slot := fab[c].check_slot;
      if fab[c].fast_ring[ring_slot].valid then
        compare(c, fab[c].fast_ring[ring_slot].interval,
                fab[c].fast_ring[ring_slot].corrupt,
                fab[c].fast_ring[ring_slot].has_writes, e.interval);
        undefine fab[c].fast_ring[ring_slot];
        fab[c].fast_ring[ring_slot].valid := false;
      else
        assert !fab[c].check_ring[ring_slot].valid "checker ring slot overrun";
        fab[c].check_ring[ring_slot].valid := true;
        fab[c].check_ring[ring_slot].interval := e.interval;
      end;
      fab[c].check_slot := (ring_slot + 1) % R;
    end;
  end;

  rule "fab releases write"
    fab_active() & !fab[c].failed & fab[c].matched > 0
  ==>
  var slot: hold_t;
  begin
    slot := fab[c].rel_seq % P;
    assert fab[c].hold[slot].held "release of an empty entry";
    assert fab[c].hold[slot].verified "unverified write released";
    assert fab[c].hold[slot].seq = fab[c].rel_seq "write released out of order";
    cover true "write released";
    if fab[c].hold[slot].last then
      fab[c].matched := fab[c].matched - 1;
    end;
    undefine fab[c].hold[slot];
    fab[c].hold[slot].held := false;
    fab[c].rel_seq := next_seq(fab[c].rel_seq);
  end;

  rule "RESTART write"
    fab_active() & !quiet & fab[c].phase = rb_idle & !fab[c].failed
  ==>
  begin
    begin_rollback(c);
  end;

  rule "fab captures restart values"
    fab_active() & !a_reset_in_fab & !b_reset_in_fab & fab[c].phase = rb_drain
  ==>
  var position: seq_t;
  var remaining: 0..P;
  var slot: hold_t;
  var kept: boolean;
  begin
    assert !fast[c].ack & !check[c].ack "acknowledge without request";

    position := fab[c].rel_seq;
    remaining := fab[c].matched;
    for k := 0 to P-1 do
      if remaining > 0 then
        slot := position % P;
        assert fab[c].hold[slot].held "matched count past the held writes";
        if fab[c].hold[slot].last then
          remaining := remaining - 1;
        end;
        position := next_seq(position);
      end;
    end;

    for s: hold_t do
      if fab[c].hold[s].held then
        kept := seq_diff(fab[c].hold[s].seq, fab[c].rel_seq)
                < seq_diff(position, fab[c].rel_seq);
        assert kept = fab[c].hold[s].verified "restart write pointer";
        if !kept then
          undefine fab[c].hold[s];
          fab[c].hold[s].held := false;
        end;
      end;
    end;

    clear_rings(c);
    fab[c].hold_wseq := position;
    fab[c].pending_writes := false;
    fab[c].epoch := 1 - fab[c].epoch;

    fab[c].payload.epoch := fab[c].epoch;
    fab[c].payload.interval := next_interval(fab[c].verified);
    fab[c].payload.wseq := position;
    fab[c].req := true;
    fab[c].phase := rb_request;
  end;

  rule "fab lowers request"
    fab_active() & fab[c].phase = rb_request & fast[c].ack & check[c].ack
    & fast_fifo[c].count = 0 & check_fifo[c].count = 0
  ==>
  begin
    fab[c].req := false;
    undefine fab[c].payload;
    fab[c].failed := fab[c].again;
    fab[c].phase := rb_lower;
  end;

  rule "fab sees acknowledge fall"
    fab_active() & fab[c].phase = rb_lower & !fast[c].ack & !check[c].ack
  ==>
  begin
    if fab[c].again then
      fab[c].again := false;
      fab[c].phase := rb_drain;
    else
      fab[c].phase := rb_idle;
    end;
  end;

end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "rst_a_n asserted"
  !quiet
==>
begin
  reset_a := true;
  a_reset_in_fab := true;
  for c: channel_t do
    cover fab[c].phase = rb_request & fast[c].ack "clk_a reset after the acknowledge";
    clear_fast_side(c);
    begin_rollback(c);
  end;
end;

rule "rst_b_n asserted"
  !quiet
==>
begin
  reset_b := true;
  b_reset_in_fab := true;
  for c: channel_t do
    clear_check_side(c);
    begin_rollback(c);
  end;
end;

rule "rst_fab_n asserted"
  !quiet
==>
begin
  reset_fab := true;
  fab_reset_in_a := true;
  fab_reset_in_b := true;
  for c: channel_t do
    clear_fast_side(c);
    clear_check_side(c);
    clear_fab(c);
  end;
end;

rule "rst_a_n released in clk_a" reset_a ==>
begin
  reset_a := false;
  release_intakes();
end;

rule "rst_a_n released in clk_fab" a_reset_in_fab ==>
begin
  a_reset_in_fab := false;
end;

rule "rst_b_n released in clk_b" reset_b ==>
begin
  reset_b := false;
  release_intakes();
end;

rule "rst_b_n released in clk_fab" b_reset_in_fab ==>
begin
  b_reset_in_fab := false;
end;

rule "rst_fab_n released in clk_fab" reset_fab ==>
begin
  reset_fab := false;
end;

rule "rst_fab_n released in clk_a" fab_reset_in_a ==>
begin
  fab_reset_in_a := false;
  release_intakes();
end;

rule "rst_fab_n released in clk_b" fab_reset_in_b ==>
begin
  fab_reset_in_b := false;
  release_intakes();
end;

-- ============================================================================
-- Quiet period
-- ============================================================================

-- From here on no reset, RESTART write or corrupted record occurs.
rule "quiet period begins"
  !quiet
==>
begin
  quiet := true;
  for c: channel_t do
    fab[c].progressed := false;
  end;
end;

-- ============================================================================
-- Start: every domain in reset
-- ============================================================================

startstate
begin
  reset_a := true;
  reset_b := true;
  reset_fab := true;
  a_reset_in_fab := true;
  b_reset_in_fab := true;
  fab_reset_in_a := true;
  fab_reset_in_b := true;
  quiet := false;
  for c: channel_t do
    clear_fast_side(c);
    clear_check_side(c);
    undefine fab[c];
    fab[c].progressed := false;
    clear_fab(c);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "held entries lie between release and write sequence"
  forall c: channel_t do forall s: hold_t do
    fab[c].hold[s].held
    -> seq_diff(fab[c].hold[s].seq, fab[c].rel_seq)
       < seq_diff(fab[c].hold_wseq, fab[c].rel_seq)
       & fab[c].hold[s].seq % P = s
  end end;

invariant "held entry count"
  forall c: channel_t do
    held_count(c) = seq_diff(fab[c].hold_wseq, fab[c].rel_seq)
  end;

invariant "fast credit never exceeds free entries"
  forall c: channel_t do
    (fast[c].mode = intake_run & !isundefined(fast[c].rel_copy))
    -> seq_diff(fast[c].wseq, fast[c].rel_copy) <= P
       & seq_diff(fab[c].rel_seq, fast[c].rel_copy)
         <= seq_diff(fast[c].wseq, fast[c].rel_copy)
  end;

-- In normal operation every hold entry is owned by exactly one side: the
-- partition (rel_seq to hold_wseq), the crossing (hold_wseq to wseq) or the
-- intake credit and the release return (wseq to rel_seq + P).
invariant "hold entry owned by exactly one side"
  forall c: channel_t do
    (fab[c].phase = rb_idle & !fab[c].failed & fast[c].mode = intake_run
     & !reset_fab & !a_reset_in_fab)
    -> seq_diff(fast[c].wseq, fab[c].rel_seq) <= P
       & seq_diff(fab[c].hold_wseq, fab[c].rel_seq)
         <= seq_diff(fast[c].wseq, fab[c].rel_seq)
       & (forall i: 0..FAST_DEPTH-1 do
            (i < fast_fifo[c].count & fast_fifo[c].entry[i].kind = held_write)
            -> seq_diff(fast_fifo[c].entry[i].seq, fab[c].hold_wseq)
               < seq_diff(fast[c].wseq, fab[c].hold_wseq)
          end)
  end;

invariant "matched count agrees with verified writes"
  forall c: channel_t do
    fab[c].matched = matched_count(c)
  end;

invariant "verified writes precede unverified ones"
  forall c: channel_t do forall s: hold_t do forall t: hold_t do
    (fab[c].hold[s].held & fab[c].hold[t].held
     & fab[c].hold[t].verified & !fab[c].hold[s].verified)
    -> seq_diff(fab[c].hold[t].seq, fab[c].rel_seq)
       < seq_diff(fab[c].hold[s].seq, fab[c].rel_seq)
  end end end;

invariant "no stale entry once the failed flag clears"
  forall c: channel_t do
    !fab[c].failed
    -> (forall i: 0..FAST_DEPTH-1 do
          i < fast_fifo[c].count -> fast_fifo[c].entry[i].epoch = fab[c].epoch
        end)
       & (forall i: 0..CHECK_DEPTH-1 do
            i < check_fifo[c].count -> check_fifo[c].entry[i].epoch = fab[c].epoch
          end)
  end;

invariant "acknowledge only during a request"
  forall c: channel_t do
    (fast[c].ack | check[c].ack)
    -> (fab[c].phase = rb_request | fab[c].phase = rb_lower)
  end;

invariant "payload held exactly while requested"
  forall c: channel_t do
    fab[c].req = (fab[c].phase = rb_request)
    & (fab[c].req = !isundefined(fab[c].payload.interval))
  end;

invariant "acknowledged intake holds the payload"
  forall c: channel_t do
    (fab[c].req & fast[c].mode = intake_acked)
    -> fast[c].interval = fab[c].payload.interval
       & fast[c].epoch = fab[c].payload.epoch
       & fast[c].wseq = fab[c].payload.wseq
  end;

liveness "quiet channels verify and drain"
  quiet
  & (forall c: channel_t do
       fab[c].progressed & fab[c].phase = rb_idle & !fab[c].failed
       & fast[c].mode = intake_run & check[c].mode = intake_run
       & (forall s: hold_t do
            !(fab[c].hold[s].held & fab[c].hold[s].verified)
          end)
     end);
