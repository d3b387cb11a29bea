// ============================================================================
// rmu_ring.sv
// Record arbitration, signature rings and bypass
// ============================================================================

module rmu_ring
  import rmu_pkg::*;
#(
  parameter int unsigned NUM_CHANNELS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   stopping,

  // Crossings, read side
  input  logic [NUM_CHANNELS-1:0]                fast_rd_valid,
  input  logic [NUM_CHANNELS*FAST_ENTRY_BITS-1:0] fast_rd_entry,
  output logic [NUM_CHANNELS-1:0]                fast_rd_pop,
  input  logic [NUM_CHANNELS-1:0]                check_rd_valid,
  input  logic [NUM_CHANNELS*CHECK_ENTRY_BITS-1:0] check_rd_entry,
  output logic [NUM_CHANNELS-1:0]                check_rd_pop,

  // Channel state from the compare stage
  input  logic [NUM_CHANNELS-1:0]                epoch,
  input  logic [NUM_CHANNELS-1:0]                accept,
  input  logic [NUM_CHANNELS-1:0]                discard,
  input  logic [NUM_CHANNELS-1:0]                cancel,
  input  logic [NUM_CHANNELS-1:0]                drop,

  // Held write to the hold buffer
  output logic                                   hold_valid,
  output logic [2:0]                             hold_channel,
  output logic [127:0]                           hold_entry,

  // Fast record accepted, closing its interval in the hold buffer
  output logic                                   end_valid,
  output logic [2:0]                             end_channel,
  output logic                                   end_has_writes,

  // Record pair for the compare stage
  output logic                                   pair_valid,
  output logic [2:0]                             pair_channel,
  output logic                                   pair_side,
  output logic [95:0]                            pair_record,
  output logic [95:0]                            pair_partner,
  output logic                                   pair_has_writes,

  output logic [NUM_CHANNELS-1:0]                busy
);

  localparam int unsigned N        = NUM_CHANNELS;
  localparam int unsigned SLOTS    = partition_size(NUM_CHANNELS);
  localparam int unsigned REQUESTS = 2 * NUM_CHANNELS;
  localparam int unsigned FB       = FAST_ENTRY_BITS;
  localparam int unsigned CB       = CHECK_ENTRY_BITS;

  localparam logic SIDE_FAST  = 1'b0;
  localparam logic SIDE_CHECK = 1'b1;

  function automatic logic [8:0] slot_base(int unsigned channel);
    return 9'(channel * SLOTS);
  endfunction

  function automatic logic [8:0] slot_next(logic [8:0] slot, int unsigned channel);
    if (slot == 9'(channel * SLOTS + SLOTS - 1)) begin
      return slot_base(channel);
    end
    return slot + 9'd1;
  endfunction

  // ==========================================================================
  // Crossing heads
  // ==========================================================================

  logic [N-1:0] fast_is_record;
  logic [N-1:0] fast_current;
  logic [N-1:0] check_current;
  logic [N-1:0] fast_discard;
  logic [N-1:0] check_discard;
  logic [N-1:0] fast_record_request;
  logic [N-1:0] fast_hold_request;
  logic [N-1:0] check_record_request;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      fast_is_record[c]       = fast_rd_entry[c*FB + 128];
      fast_current[c]         = fast_rd_entry[c*FB + 129] == epoch[c];
      check_current[c]        = check_rd_entry[c*CB + 96] == epoch[c];

      // Stale epochs are dropped at any time, current entries only while draining
      fast_discard[c]         = fast_rd_valid[c] & ~stopping
                              & (discard[c] | (accept[c] & ~fast_current[c]));
      check_discard[c]        = check_rd_valid[c] & ~stopping
                              & (discard[c] | (accept[c] & ~check_current[c]));

      fast_record_request[c]  = fast_rd_valid[c] & ~stopping & accept[c]
                              & fast_current[c] & fast_is_record[c];
      fast_hold_request[c]    = fast_rd_valid[c] & ~stopping & accept[c]
                              & fast_current[c] & ~fast_is_record[c];
      check_record_request[c] = check_rd_valid[c] & ~stopping & accept[c]
                              & check_current[c];
    end
  end

  // ==========================================================================
  // Round-robin arbiters
  // ==========================================================================

  // Request 2c is the fast record of channel c, 2c + 1 its checker record
  logic [REQUESTS-1:0] record_request;
  logic [REQUESTS-1:0] record_above_q;
  logic [REQUESTS-1:0] record_grant;
  logic [REQUESTS-1:0] record_grant_above;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      record_request[2*c]     = fast_record_request[c];
      record_request[2*c + 1] = check_record_request[c];
    end
  end

  always_comb begin
    logic [REQUESTS-1:0] masked;
    logic                found;
    logic                above;
    masked       = record_request & record_above_q;
    record_grant = '0;
    found        = 1'b0;
    for (int i = 0; i < REQUESTS; i++) begin
      if (masked[i] && !found) begin
        record_grant[i] = 1'b1;
        found           = 1'b1;
      end
    end
    for (int i = 0; i < REQUESTS; i++) begin
      if (record_request[i] && !found) begin
        record_grant[i] = 1'b1;
        found           = 1'b1;
      end
    end
    above = 1'b0;
    for (int i = 0; i < REQUESTS; i++) begin
      record_grant_above[i] = above;
      above                 = above | record_grant[i];
    end
  end

  logic [N-1:0] hold_above_q;
  logic [N-1:0] hold_grant;
  logic [N-1:0] hold_grant_above;

  always_comb begin
    logic [N-1:0] masked;
    logic         found;
    logic         above;
    masked     = fast_hold_request & hold_above_q;
    hold_grant = '0;
    found      = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (masked[i] && !found) begin
        hold_grant[i] = 1'b1;
        found         = 1'b1;
      end
    end
    for (int i = 0; i < N; i++) begin
      if (fast_hold_request[i] && !found) begin
        hold_grant[i] = 1'b1;
        found         = 1'b1;
      end
    end
    above = 1'b0;
    for (int i = 0; i < N; i++) begin
      hold_grant_above[i] = above;
      above               = above | hold_grant[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_above_q <= '0;
      hold_above_q   <= '0;
    end else begin
      if (|record_request) begin
        record_above_q <= record_grant_above;
      end
      if (|fast_hold_request) begin
        hold_above_q <= hold_grant_above;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      fast_rd_pop[c]  = fast_discard[c] | record_grant[2*c] | hold_grant[c];
      check_rd_pop[c] = check_discard[c] | record_grant[2*c + 1];
    end
  end

  // ==========================================================================
  // Slot counters
  // ==========================================================================

  // lead counts fast records ahead of checker records, so its sign tells
  // whether a new record finds its partner already in the other ring
  logic [8:0]        fast_slot_q  [N];
  logic [8:0]        check_slot_q [N];
  logic signed [9:0] lead_q       [N];
  logic [N-1:0]      had_writes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        fast_slot_q[c]  <= slot_base(c);
        check_slot_q[c] <= slot_base(c);
        lead_q[c]       <= '0;
      end
      had_writes_q <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (drop[c]) begin
          fast_slot_q[c]  <= slot_base(c);
          check_slot_q[c] <= slot_base(c);
          lead_q[c]       <= '0;
          had_writes_q[c] <= 1'b0;
        end else begin
          if (record_grant[2*c]) begin
            fast_slot_q[c]  <= slot_next(fast_slot_q[c], c);
            lead_q[c]       <= lead_q[c] + 10'sd1;
            had_writes_q[c] <= 1'b0;
          end else if (record_grant[2*c + 1]) begin
            check_slot_q[c] <= slot_next(check_slot_q[c], c);
            lead_q[c]       <= lead_q[c] - 10'sd1;
          end
          if (hold_grant[c]) begin
            had_writes_q[c] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Selected record
  // ==========================================================================

  logic        select_valid;
  logic [2:0]  select_channel;
  logic        select_side;
  logic [95:0] select_record;
  logic [8:0]  select_slot;
  logic        select_second;
  logic        select_has_writes;

  always_comb begin
    select_valid      = |record_grant;
    select_channel    = '0;
    select_side       = 1'b0;
    select_record     = '0;
    select_slot       = '0;
    select_second     = 1'b0;
    select_has_writes = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (record_grant[2*c]) begin
        select_channel    = 3'(c);
        select_side       = SIDE_FAST;
        select_record     = fast_rd_entry[c*FB +: 96];
        select_slot       = fast_slot_q[c];
        select_second     = lead_q[c] < 0;
        select_has_writes = had_writes_q[c];
      end
      if (record_grant[2*c + 1]) begin
        select_channel    = 3'(c);
        select_side       = SIDE_CHECK;
        select_record     = check_rd_entry[c*CB +: 96];
        select_slot       = check_slot_q[c];
        select_second     = lead_q[c] > 0;
      end
    end
  end

  // ==========================================================================
  // Stage 0: ring write or partner read
  // ==========================================================================

  logic        stage0_valid_q;
  logic [2:0]  stage0_channel_q;
  logic        stage0_side_q;
  logic [95:0] stage0_record_q;
  logic [8:0]  stage0_slot_q;
  logic        stage0_second_q;
  logic        stage0_has_writes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid_q <= 1'b0;
    end else begin
      stage0_valid_q <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      stage0_channel_q    <= select_channel;
      stage0_side_q       <= select_side;
      stage0_record_q     <= select_record;
      stage0_slot_q       <= select_slot;
      stage0_second_q     <= select_second;
      stage0_has_writes_q <= select_has_writes;
    end
  end

  logic stage0_live;
  logic fast_ring_write;
  logic check_ring_write;
  logic fast_ring_read;
  logic check_ring_read;

  logic stage0_cancel;

  always_comb begin
    stage0_cancel = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (stage0_channel_q == 3'(c)) begin
        stage0_cancel = cancel[c];
      end
    end
  end

  assign stage0_live      = stage0_valid_q & ~stage0_cancel;
  assign fast_ring_write  = stage0_live & ~stage0_second_q & (stage0_side_q == SIDE_FAST);
  assign check_ring_write = stage0_live & ~stage0_second_q & (stage0_side_q == SIDE_CHECK);
  assign fast_ring_read   = stage0_live & stage0_second_q & (stage0_side_q == SIDE_CHECK);
  assign check_ring_read  = stage0_live & stage0_second_q & (stage0_side_q == SIDE_FAST);

  assign end_valid      = stage0_live & (stage0_side_q == SIDE_FAST);
  assign end_channel    = stage0_channel_q;
  assign end_has_writes = stage0_has_writes_q;

  // Rings
  logic [95:0] fast_ring_data;
  logic [95:0] check_ring_data;

  for (genvar w = 0; w < 3; w++) begin : g_ring
    rmu_sram u_fast (
      .clk     (clk),
      .wr_en   (fast_ring_write),
      .wr_addr (stage0_slot_q),
      .wr_data (stage0_record_q[w*32 +: 32]),
      .rd_en   (fast_ring_read),
      .rd_addr (stage0_slot_q),
      .rd_data (fast_ring_data[w*32 +: 32])
    );

    rmu_sram u_check (
      .clk     (clk),
      .wr_en   (check_ring_write),
      .wr_addr (stage0_slot_q),
      .wr_data (stage0_record_q[w*32 +: 32]),
      .rd_en   (check_ring_read),
      .rd_addr (stage0_slot_q),
      .rd_data (check_ring_data[w*32 +: 32])
    );
  end

  // Held-write flag of each fast ring slot
  logic [511:0] slot_writes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_writes_q <= '0;
    end else if (fast_ring_write) begin
      slot_writes_q[stage0_slot_q] <= stage0_has_writes_q;
    end
  end

  // Bypass of the last two ring writes
  logic [1:0]  bypass_valid_q;
  logic [1:0]  bypass_side_q;
  logic [8:0]  bypass_slot_q   [2];
  logic [95:0] bypass_record_q [2];
  logic [1:0]  bypass_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_valid_q <= '0;
    end else if (fast_ring_write || check_ring_write) begin
      bypass_valid_q <= {bypass_valid_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (fast_ring_write || check_ring_write) begin
      bypass_side_q[1]   <= bypass_side_q[0];
      bypass_slot_q[1]   <= bypass_slot_q[0];
      bypass_record_q[1] <= bypass_record_q[0];
      bypass_side_q[0]   <= stage0_side_q;
      bypass_slot_q[0]   <= stage0_slot_q;
      bypass_record_q[0] <= stage0_record_q;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bypass_hit[k] = bypass_valid_q[k]
                    & (bypass_side_q[k] != stage0_side_q)
                    & (bypass_slot_q[k] == stage0_slot_q);
    end
  end

  // ==========================================================================
  // Stages 1 and 2: partner read and partner data
  // ==========================================================================

  logic        stage1_valid_q;
  logic [2:0]  stage1_channel_q;
  logic        stage1_side_q;
  logic [95:0] stage1_record_q;
  logic        stage1_has_writes_q;
  logic        stage1_bypass_q;
  logic [95:0] stage1_bypass_record_q;
  logic        stage2_valid_q;
  logic [2:0]  stage2_channel_q;
  logic        stage2_side_q;
  logic [95:0] stage2_record_q;
  logic        stage2_has_writes_q;
  logic [95:0] stage1_partner;
  logic [95:0] stage2_partner_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= stage0_live & stage0_second_q;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage0_valid_q) begin
      stage1_channel_q <= stage0_channel_q;
      stage1_side_q    <= stage0_side_q;
      stage1_record_q  <= stage0_record_q;
      stage1_bypass_q  <= |bypass_hit;
      if (stage0_side_q == SIDE_FAST) begin
        stage1_has_writes_q <= stage0_has_writes_q;
      end else begin
        stage1_has_writes_q <= slot_writes_q[stage0_slot_q];
      end
      stage1_bypass_record_q <= bypass_hit[0] ? bypass_record_q[0] : bypass_record_q[1];
    end
  end

  // SRAM read data lands late in the cycle, so the partner is chosen with
  // selects that stage 1 already holds in registers, leaving a single mux
  // level between the macro outputs and the partner register.
  always_comb begin
    if (stage1_bypass_q) begin
      stage1_partner = stage1_bypass_record_q;
    end else if (stage1_side_q == SIDE_FAST) begin
      stage1_partner = check_ring_data;
    end else begin
      stage1_partner = fast_ring_data;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid_q) begin
      stage2_channel_q    <= stage1_channel_q;
      stage2_side_q       <= stage1_side_q;
      stage2_record_q     <= stage1_record_q;
      stage2_has_writes_q <= stage1_has_writes_q;
      stage2_partner_q    <= stage1_partner;
    end
  end

  assign pair_valid      = stage2_valid_q;
  assign pair_channel    = stage2_channel_q;
  assign pair_side       = stage2_side_q;
  assign pair_record     = stage2_record_q;
  assign pair_partner    = stage2_partner_q;
  assign pair_has_writes = stage2_has_writes_q;

  // ==========================================================================
  // Held write stage
  // ==========================================================================

  logic         hold_valid_q;
  logic [2:0]   hold_channel_q;
  logic [127:0] hold_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= |hold_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N; c++) begin
      if (hold_grant[c]) begin
        hold_channel_q <= 3'(c);
        hold_entry_q   <= fast_rd_entry[c*FB +: 128];
      end
    end
  end

  assign hold_valid   = hold_valid_q;
  assign hold_channel = hold_channel_q;
  assign hold_entry   = hold_entry_q;

  // ==========================================================================
  // Channel activity
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < N; c++) begin
      busy[c] = (stage0_valid_q & (stage0_channel_q == 3'(c)))
              | (stage1_valid_q & (stage1_channel_q == 3'(c)))
              | (stage2_valid_q & (stage2_channel_q == 3'(c)))
              | (hold_valid_q & (hold_channel_q == 3'(c)));
    end
  end

endmodule
