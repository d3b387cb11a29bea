-- ============================================================================
-- rmu_pipeline.m
-- Ring, compare and release pipeline, cycle by cycle
-- ============================================================================

const
  BROKEN_ROLLBACK:  false;
  BROKEN_CANCEL:    false;
  CHANNELS:         1;
  P:                2;
  R:                3;
  INTERVALS:        8;
  SEQS:             4;

type
  channel_t:   0..CHANNELS-1;
  interval_t:  0..INTERVALS-1;
  seq_t:       0..SEQS-1;
  hold_t:      0..P-1;
  ring_t:      0..R-1;
  phase_t:     enum { rb_idle, rb_drain, rb_request };

  -- Compare operation in cycles 1 and 2
  compare_t: record
    valid:           boolean;
    channel:         channel_t;
    fast_interval:   interval_t;
    check_interval:  interval_t;
    corrupt:         boolean;
    has_writes:      boolean;
  end;

  release_t: record
    valid:    boolean;
    channel:  channel_t;
    slot:     hold_t;
  end;

  hold_entry_t: record
    held:      boolean;
    interval:  interval_t;
    last:      boolean;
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

  -- Intake and crossing of one channel, seen as record and write sources
  source_t: record
    fast_interval:   interval_t;
    fast_stores:     0..P;
    wseq:            seq_t;
    check_interval:  interval_t;
  end;

  channel_state_t: record
    verified:          interval_t;
    failed:            boolean;
    phase:             phase_t;
    again:             boolean;
    restart_interval:  interval_t;
    restart_wseq:      seq_t;
    fast_ring:         array[ring_t] of fast_slot_t;
    check_ring:        array[ring_t] of check_slot_t;
    fast_slot:         ring_t;
    check_slot:        ring_t;
    hold:              array[hold_t] of hold_entry_t;
    hold_wseq:         seq_t;
    select_seq:        seq_t;
    rel_seq:           seq_t;
    matched:           0..P;
    pending_writes:    boolean;
  end;

var
  chan:        array[channel_t] of channel_state_t;
  source:      array[channel_t] of source_t;
  cycle1:      compare_t;
  cycle2:      compare_t;
  cycle3:      release_t;
  cycle4:      release_t;
  round_robin: channel_t;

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

function taking(c: channel_t): boolean;
begin
  return chan[c].phase = rb_idle & !chan[c].failed;
end;

function fast_offers_record(c: channel_t): boolean;
begin
  return taking(c)
         & interval_diff(source[c].fast_interval, chan[c].verified) < R;
end;

function fast_offers_write(c: channel_t): boolean;
begin
  return taking(c) & source[c].fast_stores < P
         & seq_diff(source[c].wseq, chan[c].rel_seq) < P
         & interval_diff(source[c].fast_interval, chan[c].verified) < R;
end;

function check_offers_record(c: channel_t): boolean;
begin
  return taking(c)
         & interval_diff(source[c].check_interval, chan[c].verified) < R;
end;

function in_pipeline(c: channel_t): boolean;
begin
  return (cycle1.valid & cycle1.channel = c)
         | (cycle2.valid & cycle2.channel = c);
end;

procedure clear_compare(var op: compare_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_release(var op: release_t);
begin
  undefine op;
  op.valid := false;
end;

-- Rollback causes
procedure begin_rollback(c: channel_t);
begin
  chan[c].failed := true;
  if chan[c].phase = rb_idle then
    chan[c].phase := rb_drain;
  elsif chan[c].phase = rb_request then
    chan[c].again := true;
  end;
end;

-- Restart capture
procedure capture(c: channel_t);
var position: seq_t;
var remaining: 0..P;
var slot: hold_t;
var kept: boolean;
begin
  chan[c].restart_interval := next_interval(chan[c].verified);

  position := chan[c].select_seq;
  remaining := chan[c].matched;
  for k := 0 to P-1 do
    if remaining > 0 then
      slot := position % P;
      assert chan[c].hold[slot].held "matched count past the held writes";
      if chan[c].hold[slot].last then
        remaining := remaining - 1;
      end;
      position := next_seq(position);
    end;
  end;
  chan[c].restart_wseq := position;

  for s: hold_t do
    if chan[c].hold[s].held then
      kept := (s + P - chan[c].rel_seq % P) % P
              < seq_diff(position, chan[c].rel_seq);
      assert kept = chan[c].hold[s].verified "restart hold pointer";
      if !kept then
        undefine chan[c].hold[s];
        chan[c].hold[s].held := false;
      end;
    end;
  end;

  for s: ring_t do
    undefine chan[c].fast_ring[s];
    chan[c].fast_ring[s].valid := false;
    undefine chan[c].check_ring[s];
    chan[c].check_ring[s].valid := false;
  end;
  chan[c].fast_slot := 0;
  chan[c].check_slot := 0;
  chan[c].hold_wseq := position;
  chan[c].pending_writes := false;
  chan[c].phase := rb_request;
end;

-- ============================================================================
-- One clk_fab cycle
-- ============================================================================

-- grant 0 is idle, 1 + 2c a fast record and 2 + 2c a checker record of
-- channel c. write 0 is idle and 1 + c a held write of channel c. event 0 is
-- idle, 1 a clk_a reset seen in clk_fab and 2 + c the end of the rollback
-- handshake of channel c. An idle grant or a closed release port stands for
-- a cycle that another channel won.
ruleset grant: 0..2*CHANNELS; write: 0..CHANNELS; corrupt: boolean;
        event: 0..CHANNELS+1; release_open: boolean do
rule "clk_fab cycle"
  (grant = 0
   | (grant % 2 = 1 & fast_offers_record((grant - 1) / 2))
   | (grant % 2 = 0 & check_offers_record((grant - 2) / 2)))
  & (!corrupt | grant % 2 = 1)
  & (write = 0
     | (fast_offers_write(write - 1)
        & !(grant % 2 = 1 & (grant - 1) / 2 = write - 1)))
  & (event < 2 | chan[event - 2].phase = rb_request)
==>
var c: channel_t;
var n: interval_t;
var slot: hold_t;
var match: boolean;
var chosen: boolean;
begin
  cover event = 1 & cycle1.valid "reset seen with a compare in cycle 1";
  cover cycle2.valid & cycle2.corrupt & cycle1.valid
        & cycle1.channel = cycle2.channel & !chan[cycle2.channel].failed
    "mismatch with a second compare behind it";
  cover cycle4.valid "write released";

  -- Cycle 4: hold data registered, entry freed
  if cycle4.valid then
    c := cycle4.channel;
    undefine chan[c].hold[cycle4.slot];
    chan[c].hold[cycle4.slot].held := false;
    chan[c].rel_seq := next_seq(chan[c].rel_seq);
  end;
  cycle4 := cycle3;
  if cycle3.valid then
    assert chan[cycle3.channel].hold[cycle3.slot].held
           & chan[cycle3.channel].hold[cycle3.slot].verified
      "unverified write released";
  end;

  -- Cycle 3: release arbiter and hold read
  clear_release(cycle3);
  chosen := false;
  for k := 0 to CHANNELS-1 do
    c := (round_robin + k) % CHANNELS;
    if release_open & !chosen & !chan[c].failed & chan[c].matched > 0 then
      chosen := true;
      slot := chan[c].select_seq % P;
      assert chan[c].hold[slot].held & chan[c].hold[slot].verified
        "unverified write selected for release";
      cycle3.valid := true;
      cycle3.channel := c;
      cycle3.slot := slot;
      if chan[c].hold[slot].last then
        chan[c].matched := chan[c].matched - 1;
      end;
      chan[c].select_seq := next_seq(chan[c].select_seq);
      round_robin := (c + 1) % CHANNELS;
    end;
  end;

  -- Cycle 2: compare registers, verdict and V
  if cycle2.valid then
    c := cycle2.channel;
    if !chan[c].failed | BROKEN_CANCEL then
      n := cycle2.fast_interval;
      assert n = cycle2.check_interval "records paired out of step";
      assert interval_diff(n, chan[c].verified) >= 1
             & interval_diff(n, chan[c].verified) < R
        "verdict for an interval at or below V";
      match := !cycle2.corrupt & n = next_interval(chan[c].verified);
      if match then
        assert chan[c].phase != rb_request
          "V moved after the restart values were captured";
        chan[c].verified := n;
        cover n = 0 "V wraps to 0";
        if cycle2.has_writes then
          chan[c].matched := chan[c].matched + 1;
          for s: hold_t do
            if chan[c].hold[s].held then
              if !chan[c].hold[s].verified & chan[c].hold[s].interval = n then
                chan[c].hold[s].verified := true;
                undefine chan[c].hold[s].interval;
              end;
            end;
          end;
        end;
      else
        assert cycle2.corrupt "mismatch of two good records";
        begin_rollback(c);
      end;
    end;
  end;

  -- Cycle 1: partner data registered
  -- A compare of a failed channel is cancelled here and in cycle 2.
  if cycle1.valid & chan[cycle1.channel].failed & !BROKEN_CANCEL then
    clear_compare(cycle2);
  else
    cycle2 := cycle1;
  end;

  -- Cycle 0: record taken, ring write or partner read
  clear_compare(cycle1);
  if grant % 2 = 1 then
    c := (grant - 1) / 2;
    n := source[c].fast_interval;
    if chan[c].pending_writes then
      slot := seq_diff(chan[c].hold_wseq, 1) % P;
      assert chan[c].hold[slot].held & chan[c].hold[slot].interval = n
        "record behind a write of another interval";
      chan[c].hold[slot].last := true;
    end;
    if chan[c].check_ring[chan[c].fast_slot].valid then
      cycle1.valid := true;
      cycle1.channel := c;
      cycle1.fast_interval := n;
      cycle1.check_interval := chan[c].check_ring[chan[c].fast_slot].interval;
      cycle1.corrupt := corrupt;
      cycle1.has_writes := chan[c].pending_writes;
      undefine chan[c].check_ring[chan[c].fast_slot];
      chan[c].check_ring[chan[c].fast_slot].valid := false;
    else
      assert !chan[c].fast_ring[chan[c].fast_slot].valid "fast ring overrun";
      chan[c].fast_ring[chan[c].fast_slot].valid := true;
      chan[c].fast_ring[chan[c].fast_slot].interval := n;
      chan[c].fast_ring[chan[c].fast_slot].corrupt := corrupt;
      chan[c].fast_ring[chan[c].fast_slot].has_writes := chan[c].pending_writes;
    end;
    chan[c].pending_writes := false;
    chan[c].fast_slot := (chan[c].fast_slot + 1) % R;
    source[c].fast_interval := next_interval(n);
    source[c].fast_stores := 0;
  elsif grant > 0 then
    c := (grant - 2) / 2;
    n := source[c].check_interval;
    if chan[c].fast_ring[chan[c].check_slot].valid then
      cycle1.valid := true;
      cycle1.channel := c;
      cycle1.fast_interval := chan[c].fast_ring[chan[c].check_slot].interval;
      cycle1.check_interval := n;
      cycle1.corrupt := chan[c].fast_ring[chan[c].check_slot].corrupt;
      cycle1.has_writes := chan[c].fast_ring[chan[c].check_slot].has_writes;
      undefine chan[c].fast_ring[chan[c].check_slot];
      chan[c].fast_ring[chan[c].check_slot].valid := false;
    else
      assert !chan[c].check_ring[chan[c].check_slot].valid "checker ring overrun";
      chan[c].check_ring[chan[c].check_slot].valid := true;
      chan[c].check_ring[chan[c].check_slot].interval := n;
    end;
    chan[c].check_slot := (chan[c].check_slot + 1) % R;
    source[c].check_interval := next_interval(n);
  end;

  -- Held write into the hold buffer
  if write > 0 then
    c := write - 1;
    assert source[c].wseq = chan[c].hold_wseq "held write out of sequence";
    slot := chan[c].hold_wseq % P;
    assert !chan[c].hold[slot].held "hold entry owned by both sides";
    chan[c].hold[slot].held := true;
    chan[c].hold[slot].interval := source[c].fast_interval;
    chan[c].hold[slot].last := false;
    chan[c].hold[slot].verified := false;
    chan[c].hold_wseq := next_seq(chan[c].hold_wseq);
    chan[c].pending_writes := true;
    source[c].wseq := next_seq(source[c].wseq);
    source[c].fast_stores := source[c].fast_stores + 1;
  end;

  -- Rollback causes and captures
  if event = 1 then
    for k := 0 to CHANNELS-1 do
      if BROKEN_ROLLBACK & chan[k].phase = rb_idle & !chan[k].failed then
        capture(k);
      else
        begin_rollback(k);
      end;
    end;
  end;

  for k := 0 to CHANNELS-1 do
    if chan[k].phase = rb_drain & !in_pipeline(k) then
      capture(k);
    end;
  end;

  -- End of the rollback handshake
  if event >= 2 then
    c := event - 2;
    source[c].fast_interval := chan[c].restart_interval;
    source[c].check_interval := chan[c].restart_interval;
    source[c].wseq := chan[c].restart_wseq;
    source[c].fast_stores := 0;
    undefine chan[c].restart_interval;
    undefine chan[c].restart_wseq;
    chan[c].failed := chan[c].again;
    if chan[c].again then
      chan[c].phase := rb_drain;
    else
      chan[c].phase := rb_idle;
    end;
    chan[c].again := false;
  end;

end;
end;

-- ============================================================================
-- Start: every channel restarted at interval 0
-- ============================================================================

startstate
begin
  for c: channel_t do
    undefine chan[c];
    chan[c].verified := INTERVALS - 1;
    chan[c].failed := false;
    chan[c].phase := rb_idle;
    chan[c].again := false;
    for s: ring_t do
      chan[c].fast_ring[s].valid := false;
      chan[c].check_ring[s].valid := false;
    end;
    chan[c].fast_slot := 0;
    chan[c].check_slot := 0;
    for s: hold_t do
      chan[c].hold[s].held := false;
    end;
    chan[c].hold_wseq := 0;
    chan[c].select_seq := 0;
    chan[c].rel_seq := 0;
    chan[c].matched := 0;
    chan[c].pending_writes := false;
    source[c].fast_interval := 0;
    source[c].fast_stores := 0;
    source[c].wseq := 0;
    source[c].check_interval := 0;
  end;
  clear_compare(cycle1);
  clear_compare(cycle2);
  clear_release(cycle3);
  clear_release(cycle4);
  round_robin := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "V fixed while the restart values are held"
  forall c: channel_t do
    chan[c].phase = rb_request
    -> next_interval(chan[c].verified) = chan[c].restart_interval
  end;

invariant "restart hold pointer not behind the release pointer"
  forall c: channel_t do
    chan[c].phase = rb_request
    -> seq_diff(chan[c].select_seq, chan[c].rel_seq)
       <= seq_diff(chan[c].restart_wseq, chan[c].rel_seq)
       & seq_diff(chan[c].restart_wseq, chan[c].rel_seq) <= P
  end;

invariant "hold partition bounded"
  forall c: channel_t do
    seq_diff(chan[c].hold_wseq, chan[c].rel_seq) <= P
    & seq_diff(chan[c].select_seq, chan[c].rel_seq)
      <= seq_diff(chan[c].hold_wseq, chan[c].rel_seq)
  end;
