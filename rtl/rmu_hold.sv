// ============================================================================
// rmu_hold.sv
// Hold buffer partitions, verified boundary and drop
// ============================================================================

module rmu_hold
  import rmu_pkg::*;
#(
  parameter int unsigned NUM_CHANNELS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Held write in
  input  logic                              hold_valid,
  input  logic [2:0]                        hold_channel,
  input  logic [127:0]                      hold_entry,

  // Fast record of an interval
  input  logic                              end_valid,
  input  logic [2:0]                        end_channel,
  input  logic                              end_has_writes,

  // Match of an interval with held writes
  input  logic                              match_valid,
  input  logic [2:0]                        match_channel,

  input  logic [NUM_CHANNELS-1:0]           drop,
  input  logic [NUM_CHANNELS-1:0]           failed,

  // Release read
  output logic [NUM_CHANNELS-1:0]           release_ready,
  input  logic                              release_valid,
  input  logic [2:0]                        release_channel,
  output logic [127:0]                      read_data,

  output logic [NUM_CHANNELS*SEQ_BITS-1:0]  rel_seq,
  output logic [NUM_CHANNELS*SEQ_BITS-1:0]  restart_wseq,
  output logic [NUM_CHANNELS*SEQ_BITS-1:0]  held,
  output logic [NUM_CHANNELS-1:0]           walk_pending
);

  localparam int unsigned N       = NUM_CHANNELS;
  localparam int unsigned ENTRIES = partition_size(NUM_CHANNELS);

  typedef logic [SEQ_BITS-1:0] seq_t;

  function automatic logic [8:0] entry_base(int unsigned channel);
    return 9'(channel * ENTRIES);
  endfunction

  function automatic logic [8:0] entry_next(logic [8:0] entry, int unsigned channel);
    if (entry == 9'(channel * ENTRIES + ENTRIES - 1)) begin
      return entry_base(channel);
    end
    return entry + 9'd1;
  endfunction

  // ==========================================================================
  // Partition pointers
  // ==========================================================================

  // Each pointer is a sequence number and the entry address that goes with it.
  // The boundary walks behind matched intervals to the entry after the last
  // held write of V, which is where a rollback puts the write side back.
  seq_t         write_seq_q      [N];
  logic [8:0]   write_entry_q    [N];
  logic [8:0]   last_entry_q     [N];
  seq_t         boundary_seq_q   [N];
  logic [8:0]   boundary_entry_q [N];
  seq_t         release_seq_q    [N];
  logic [8:0]   release_entry_q  [N];
  logic [8:0]   matched_q        [N];
  logic [N-1:0] matched_any_q;
  logic [511:0] last_q;
  logic [N-1:0] boundary_last_q;

  logic [N-1:0] hold_select;
  logic [N-1:0] end_select;
  logic [N-1:0] match_select;
  logic [N-1:0] release_select;
  logic [N-1:0] walk_step;
  logic [N-1:0] walk_last;
  logic [N-1:0] ahead_last;
  logic [N-1:0] boundary_last_next;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      hold_select[c]    = hold_valid & (hold_channel == 3'(c));
      end_select[c]     = end_valid & end_has_writes & (end_channel == 3'(c));
      match_select[c]   = match_valid & (match_channel == 3'(c));
      release_select[c] = release_valid & (release_channel == 3'(c));
      walk_step[c]      = matched_any_q[c] | match_select[c];
      walk_last[c]      = boundary_last_q[c];
    end
  end

  // Boundary mark lookahead
  //
  // The mark of the boundary entry is kept in a register, so the walk never
  // waits on the lookup of last_q. The lookup reads the entry after the
  // boundary a cycle early, and this cycle's mark writes are forwarded into
  // both candidates.
  always_comb begin
    for (int c = 0; c < N; c++) begin
      logic [8:0] ahead_entry;

      ahead_entry   = entry_next(boundary_entry_q[c], c);
      ahead_last[c] = 1'b0;
      // The entries match one at a time, so an OR of terms avoids a
      // priority chain through the partition
      for (int e = 0; e < ENTRIES; e++) begin
        ahead_last[c] = ahead_last[c]
                      | ((boundary_entry_q[c] == 9'(c * ENTRIES + e)) & last_q[c * ENTRIES + (e + 1) % ENTRIES]);
      end

      if (walk_step[c]) begin
        boundary_last_next[c] = ahead_last[c];
        if (hold_select[c] & (write_entry_q[c] == ahead_entry)) begin
          boundary_last_next[c] = 1'b0;
        end
        if (end_select[c] & (last_entry_q[c] == ahead_entry)) begin
          boundary_last_next[c] = 1'b1;
        end
      end else begin
        boundary_last_next[c] = boundary_last_q[c];
        if (hold_select[c] & (write_entry_q[c] == boundary_entry_q[c])) begin
          boundary_last_next[c] = 1'b0;
        end
        if (end_select[c] & (last_entry_q[c] == boundary_entry_q[c])) begin
          boundary_last_next[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N; c++) begin
        write_seq_q[c]      <= '0;
        write_entry_q[c]    <= entry_base(c);
        last_entry_q[c]     <= entry_base(c);
        boundary_seq_q[c]   <= '0;
        boundary_entry_q[c] <= entry_base(c);
        release_seq_q[c]    <= '0;
        release_entry_q[c]  <= entry_base(c);
        matched_q[c]        <= '0;
      end
      matched_any_q <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (drop[c]) begin
          write_seq_q[c]   <= boundary_seq_q[c];
          write_entry_q[c] <= boundary_entry_q[c];
        end else if (hold_select[c]) begin
          write_seq_q[c]   <= write_seq_q[c] + seq_t'(1);
          write_entry_q[c] <= entry_next(write_entry_q[c], c);
          last_entry_q[c]  <= write_entry_q[c];
        end

        if (walk_step[c]) begin
          boundary_seq_q[c]   <= boundary_seq_q[c] + seq_t'(1);
          boundary_entry_q[c] <= entry_next(boundary_entry_q[c], c);
        end
        // Both neighbours are formed from the register, and the late mark
        // lookup only selects one
        case ({match_select[c], walk_step[c] & walk_last[c]})
          2'b10: begin
            matched_q[c]     <= matched_q[c] + 9'd1;
            matched_any_q[c] <= 1'b1;
          end
          2'b01: begin
            matched_q[c]     <= matched_q[c] - 9'd1;
            matched_any_q[c] <= matched_q[c] != 9'd1;
          end
          default: begin
            matched_q[c]     <= matched_q[c];
            matched_any_q[c] <= matched_any_q[c];
          end
        endcase

        if (release_select[c]) begin
          release_seq_q[c]   <= release_seq_q[c] + seq_t'(1);
          release_entry_q[c] <= entry_next(release_entry_q[c], c);
        end
      end
    end
  end

  // Last-write marks: cleared when an entry is written, set by its record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q          <= '0;
      boundary_last_q <= '0;
    end else begin
      boundary_last_q <= boundary_last_next;
      for (int c = 0; c < N; c++) begin
        if (hold_select[c]) begin
          last_q[write_entry_q[c]] <= 1'b0;
        end
        if (end_select[c]) begin
          last_q[last_entry_q[c]] <= 1'b1;
        end
      end
    end
  end

  // A channel may release what lies before its boundary, and the entry at the
  // boundary once a match is waiting to be walked past it
  always_comb begin
    for (int c = 0; c < N; c++) begin
      release_ready[c] = ~failed[c]
                       & ((release_seq_q[c] != boundary_seq_q[c]) | walk_step[c]);
      walk_pending[c]  = matched_any_q[c];
      rel_seq[c*SEQ_BITS +: SEQ_BITS]      = release_seq_q[c];
      restart_wseq[c*SEQ_BITS +: SEQ_BITS] = boundary_seq_q[c];
      held[c*SEQ_BITS +: SEQ_BITS]         = write_seq_q[c] - release_seq_q[c];
    end
  end

  // ==========================================================================
  // Hold SRAMs
  // ==========================================================================

  logic [8:0] write_address;
  logic [8:0] read_address;
  logic [8:0] read_address_q;
  logic       read_enable_q;

  always_comb begin
    write_address = '0;
    read_address  = '0;
    for (int c = 0; c < N; c++) begin
      if (hold_channel == 3'(c)) begin
        write_address = write_entry_q[c];
      end
      if (release_channel == 3'(c)) begin
        read_address = release_entry_q[c];
      end
    end
  end

  // The read of a selected write leaves from registers, so the selection and
  // the wire to the SRAMs fall in different cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      read_address_q <= read_address;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_bank
    rmu_sram u_bank (
      .clk     (clk),
      .wr_en   (hold_valid),
      .wr_addr (write_address),
      .wr_data (hold_entry[w*32 +: 32]),
      .rd_en   (read_enable_q),
      .rd_addr (read_address_q),
      .rd_data (read_data[w*32 +: 32])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar c = 0; c < N; c++) begin : g_mark_check
    assert property (@(posedge clk) disable iff (!rst_n) boundary_last_q[c] == last_q[boundary_entry_q[c]]);
    assert property (@(posedge clk) disable iff (!rst_n) matched_any_q[c] == (matched_q[c] != '0));
  end

  rmu_capture_checks #(
    .N (N)
  ) u_capture_checks (
    .clk       (clk),
    .rst_n     (rst_n),
    .drop      (drop),
    .walk_step (walk_step)
  );

  rmu_release_select_checks #(
    .N (N)
  ) u_select_checks (
    .clk             (clk),
    .rst_n           (rst_n),
    .failed          (failed),
    .release_valid   (release_valid),
    .release_channel (release_channel)
  );

endmodule
