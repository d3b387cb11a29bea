// ============================================================================
// rmu_compare.sv
// Verdict pipeline and rollback sequencing
// ============================================================================

module rmu_compare
  import rmu_pkg::*;
#(
  parameter int unsigned NUM_CHANNELS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                a_rst_sync_n,
  input  logic                                b_rst_sync_n,

  // Record pair from the ring
  input  logic                                pair_valid,
  input  logic [2:0]                          pair_channel,
  input  logic                                pair_side,
  input  logic [95:0]                         pair_record,
  input  logic [95:0]                         pair_partner,
  input  logic                                pair_has_writes,

  // Pipeline and crossing activity
  input  logic [NUM_CHANNELS-1:0]             ring_busy,
  input  logic [NUM_CHANNELS-1:0]             walk_pending,
  input  logic [NUM_CHANNELS-1:0]             fast_rd_valid,
  input  logic [NUM_CHANNELS-1:0]             check_rd_valid,

  // Channel state
  output logic [NUM_CHANNELS-1:0]             epoch,
  output logic [NUM_CHANNELS-1:0]             accept,
  output logic [NUM_CHANNELS-1:0]             discard,
  output logic [NUM_CHANNELS-1:0]             cancel,
  output logic [NUM_CHANNELS-1:0]             drop,
  output logic [NUM_CHANNELS-1:0]             failed,
  output logic [NUM_CHANNELS*16-1:0]          verified,

  // Match of an interval with held writes
  output logic                                match_valid,
  output logic [2:0]                          match_channel,

  // Rollback requests
  input  logic [NUM_CHANNELS*SEQ_BITS-1:0]    restart_wseq,
  output logic [NUM_CHANNELS-1:0]             rb_req,
  output logic [NUM_CHANNELS*16-1:0]          rb_interval,
  output logic [NUM_CHANNELS*SEQ_BITS-1:0]    rb_wseq,
  input  logic [NUM_CHANNELS-1:0]             fast_rb_ack,
  input  logic [NUM_CHANNELS-1:0]             check_rb_ack,

  // Register block
  input  logic                                restart_valid,
  input  logic [2:0]                          restart_channel,
  input  logic [15:0]                         restart_interval,
  output logic [NUM_CHANNELS-1:0]             match_event,
  output logic [NUM_CHANNELS-1:0]             mismatch_event,
  output logic [15:0]                         mismatch_interval,
  output logic [NUM_CHANNELS-1:0]             rollback_event,
  output logic [NUM_CHANNELS-1:0]             rollback_busy,

  // Verdict trace
  output logic                                verdict_valid,
  output logic [2:0]                          verdict_channel,
  output logic [15:0]                         verdict_interval,
  output logic                                verdict_match,
  output logic [NUM_CHANNELS-1:0]             fault,

  output logic                                idle
);

  localparam int unsigned N            = NUM_CHANNELS;
  localparam logic [2:0]  QUIET_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    FLUSH   = 2'd1,
    REQUEST = 2'd2,
    RELEASE = 2'd3
  } rollback_state_t;

  // ==========================================================================
  // Resets of the other domains
  // ==========================================================================

  logic other_in_reset;

  assign other_in_reset = ~(a_rst_sync_n & b_rst_sync_n);

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [15:0]     verified_q [N];
  logic [15:0]     expected_q [N];
  rollback_state_t state_q    [N];
  logic [N-1:0]    failed_q;

  logic [N-1:0] pair_select;
  logic [N-1:0] channel_in_order;
  logic         pair_cancelled;
  logic         judge;
  logic         same;
  logic         in_order;
  logic         is_match;
  logic [15:0]  fast_number;

  // Interval numbers are serial, so only equality with V + 1 is tested.
  // V + 1 is held in its own register per channel and tested against every
  // channel at once, so neither the increment nor the channel mux lies on
  // the path to V. It moves with V, so a second record of the channel in the
  // next cycle is judged against the V that the first one set.
  always_comb begin
    pair_cancelled = 1'b0;
    for (int c = 0; c < N; c++) begin
      pair_select[c]      = pair_channel == 3'(c);
      channel_in_order[c] = pair_record[95:80] == expected_q[c];
      if (pair_select[c]) begin
        pair_cancelled = failed_q[c];
      end
    end
  end

  assign same        = pair_record == pair_partner;
  assign in_order    = |(pair_select & channel_in_order);
  assign is_match    = same & in_order;
  assign judge       = pair_valid & ~pair_cancelled & ~other_in_reset;
  assign fast_number = pair_side ? pair_partner[95:80] : pair_record[95:80];

  logic        judged_q;
  logic        judged_match_q;
  logic [2:0]  judged_channel_q;
  logic [15:0] judged_interval_q;
  logic        match_writes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged_q       <= 1'b0;
      match_writes_q <= 1'b0;
    end else begin
      judged_q       <= judge;
      match_writes_q <= judge & is_match & pair_has_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (judge) begin
      judged_match_q    <= is_match;
      judged_channel_q  <= pair_channel;
      judged_interval_q <= fast_number;
    end
  end

  assign match_valid   = match_writes_q;
  assign match_channel = judged_channel_q;

  // The boundary walks while the hold block has matches to pass or one
  // arrives. The first term is a register of the hold block, so the capture
  // below does not wait on the hold pointers.
  logic [N-1:0] walk_busy;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      walk_busy[c] = walk_pending[c] | (match_writes_q & (judged_channel_q == 3'(c)));
    end
  end

  // ==========================================================================
  // Rollback sequencing
  // ==========================================================================

  logic [N-1:0]    mismatch_now;
  logic [N-1:0]    restart_now;
  logic [N-1:0]    restart_pending_q;
  logic [15:0]     restart_value_q [N];
  logic [N-1:0]    again_q;
  logic [N-1:0]    epoch_q;
  logic [N-1:0]    rb_req_q;
  logic [15:0]     rb_interval_q [N];
  logic [SEQ_BITS-1:0] rb_wseq_q [N];
  logic [2:0]      fast_quiet_q  [N];
  logic [2:0]      check_quiet_q [N];
  logic [N-1:0]    capture;
  logic [N-1:0]    rollback_event_q;
  logic [N-1:0]    reset_request_q;
  rollback_state_t state_next [N];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      mismatch_now[c] = judge & ~is_match & pair_select[c];
      restart_now[c]  = restart_valid & (restart_channel == 3'(c)) & (state_q[c] == RUN);
      capture[c]      = 1'b0;
      state_next[c]   = state_q[c];
      case (state_q[c])
        RUN: begin
          if (mismatch_now[c] || restart_now[c] || other_in_reset) begin
            state_next[c] = FLUSH;
          end
        end
        // Capture only once no record of the channel is left in flight
        FLUSH: begin
          if (!other_in_reset && !ring_busy[c] && !walk_busy[c]
              && !fast_rb_ack[c] && !check_rb_ack[c]) begin
            capture[c]    = 1'b1;
            state_next[c] = REQUEST;
          end
        end
        REQUEST: begin
          if (fast_rb_ack[c] && check_rb_ack[c]
              && fast_quiet_q[c] == QUIET_CYCLES && check_quiet_q[c] == QUIET_CYCLES) begin
            state_next[c] = RELEASE;
          end
        end
        RELEASE: begin
          if (!fast_rb_ack[c] && !check_rb_ack[c] && !rb_req_q[c]) begin
            if (again_q[c] || other_in_reset) begin
              state_next[c] = FLUSH;
            end else begin
              state_next[c] = RUN;
            end
          end
        end
        default: begin
          state_next[c] = FLUSH;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        state_q[c]         <= FLUSH;
        verified_q[c]      <= 16'hffff;
        expected_q[c]      <= 16'h0000;
        rb_interval_q[c]   <= '0;
        rb_wseq_q[c]       <= '0;
        restart_value_q[c] <= '0;
        fast_quiet_q[c]    <= '0;
        check_quiet_q[c]   <= '0;
      end
      failed_q          <= '0;
      restart_pending_q <= '0;
      again_q           <= '0;
      epoch_q           <= '0;
      rb_req_q          <= '0;
      rollback_event_q  <= '0;
      reset_request_q   <= '1;
    end else begin
      for (int c = 0; c < N; c++) begin
        state_q[c]          <= state_next[c];
        failed_q[c]         <= state_next[c] != RUN;
        rb_req_q[c]         <= state_q[c] == REQUEST;
        rollback_event_q[c] <= capture[c] & ~reset_request_q[c];

        // ROLLBACKS counts every request that rises except the first one
        // after rst_fab_n, so a reset under a raised request counts twice.
        if (capture[c]) begin
          reset_request_q[c] <= 1'b0;
        end

        if (judge && same && pair_select[c] && channel_in_order[c]) begin
          verified_q[c] <= expected_q[c];
          expected_q[c] <= expected_q[c] + 16'd1;
        end

        if (restart_now[c]) begin
          restart_pending_q[c] <= 1'b1;
          restart_value_q[c]   <= restart_interval;
        end

        // A restart number replaces V + 1 and moves V just below it
        if (capture[c]) begin
          epoch_q[c]           <= ~epoch_q[c];
          rb_wseq_q[c]         <= restart_wseq[c*SEQ_BITS +: SEQ_BITS];
          restart_pending_q[c] <= 1'b0;
          if (restart_pending_q[c]) begin
            rb_interval_q[c] <= restart_value_q[c];
            verified_q[c]    <= restart_value_q[c] - 16'd1;
            expected_q[c]    <= restart_value_q[c];
          end else begin
            rb_interval_q[c] <= expected_q[c];
          end
        end

        // A reset while the request is up or falling needs a further round
        if (state_q[c] == FLUSH) begin
          again_q[c] <= 1'b0;
        end else if ((state_q[c] == REQUEST || state_q[c] == RELEASE) && other_in_reset) begin
          again_q[c] <= 1'b1;
        end

        // Crossing drained once rd_valid stays low for four cycles after
        // ack. The write pointer takes one stage more than the acknowledge,
        // and the head register shows a late entry one cycle after that.
        if (!fast_rb_ack[c] || fast_rd_valid[c]) begin
          fast_quiet_q[c] <= '0;
        end else if (fast_quiet_q[c] != QUIET_CYCLES) begin
          fast_quiet_q[c] <= fast_quiet_q[c] + 3'd1;
        end
        if (!check_rb_ack[c] || check_rd_valid[c]) begin
          check_quiet_q[c] <= '0;
        end else if (check_quiet_q[c] != QUIET_CYCLES) begin
          check_quiet_q[c] <= check_quiet_q[c] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      epoch[c]                         = epoch_q[c];
      accept[c]                        = state_q[c] == RUN;
      discard[c]                       = (state_q[c] == FLUSH) || (state_q[c] == REQUEST);
      cancel[c]                        = failed_q[c] | other_in_reset;
      drop[c]                          = capture[c];
      rollback_busy[c]                 = state_q[c] != RUN;
      verified[c*16 +: 16]             = verified_q[c];
      rb_interval[c*16 +: 16]          = rb_interval_q[c];
      rb_wseq[c*SEQ_BITS +: SEQ_BITS]  = rb_wseq_q[c];
    end
  end

  assign failed         = failed_q;
  assign rb_req         = rb_req_q;
  assign rollback_event = rollback_event_q;

  // ==========================================================================
  // Events and verdict trace
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < N; c++) begin
      match_event[c]    = judged_q & judged_match_q & (judged_channel_q == 3'(c));
      mismatch_event[c] = judged_q & ~judged_match_q & (judged_channel_q == 3'(c));
    end
  end

  assign mismatch_interval = judged_interval_q;

  logic        trace_valid_q;
  logic [2:0]  trace_channel_q;
  logic [15:0] trace_interval_q;
  logic        trace_match_q;

  // Port registers take the reset so that no output is unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid_q    <= 1'b0;
      trace_channel_q  <= '0;
      trace_interval_q <= '0;
      trace_match_q    <= 1'b0;
    end else begin
      trace_valid_q <= judged_q;
      if (judged_q) begin
        trace_channel_q  <= judged_channel_q;
        trace_interval_q <= judged_interval_q;
        trace_match_q    <= judged_match_q;
      end
    end
  end

  // The fault port has a flop of its own, one cycle behind the failed flags,
  // so that the port's output budget does not pull the flags to the east
  // edge. Nothing inside the block may use the late copy.
  logic [N-1:0] fault_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q <= '0;
    end else begin
      fault_q <= failed_q;
    end
  end

  assign fault = fault_q;

  assign verdict_valid    = trace_valid_q;
  assign verdict_channel  = trace_channel_q;
  assign verdict_interval = trace_interval_q;
  assign verdict_match    = trace_match_q;

  // A capture in the last edge before the gate closes would leave its event
  // high through the stop, so the domain is not idle in that cycle.
  assign idle = ~judged_q & ~trace_valid_q & ~|rollback_event_q & ~|capture;

endmodule
