// ============================================================================
// rmu_fast_cdc.sv
// Fast entry crossing and return paths, clk_a to clk_fab
// ============================================================================

module rmu_fast_cdc
  import rmu_pkg::*;
#(
  parameter int unsigned DEPTH = 8
) (
  // clk_a side
  input  logic                       clk_a,
  input  logic                       rst_a_n,
  input  logic                       wr_valid,
  input  logic [FAST_ENTRY_BITS-1:0] wr_entry,
  output logic [3:0]                 wr_free,
  output logic [SEQ_BITS-1:0]        rel_seq_a,
  output logic [15:0]                verified_a,
  output logic                       rb_req_a,
  output logic                       rb_rising_a,
  output logic                       rb_epoch_a,
  output logic [15:0]                rb_interval_a,
  output logic [SEQ_BITS-1:0]        rb_wseq_a,
  input  logic                       rb_ack_a,
  input  logic                       request_hold,

  // clk_fab side
  input  logic                       clk_fab,
  input  logic                       rst_fab_n,
  input  logic                       clear_n,
  output logic                       rd_valid,
  output logic [FAST_ENTRY_BITS-1:0] rd_entry,
  input  logic                       rd_pop,
  input  logic [SEQ_BITS-1:0]        rel_seq,
  input  logic [15:0]                verified,
  input  logic                       rb_req,
  input  logic                       rb_epoch,
  input  logic [15:0]                rb_interval,
  input  logic [SEQ_BITS-1:0]        rb_wseq,
  output logic                       rb_ack
);

  localparam int unsigned ADDR_BITS = $clog2(DEPTH);
  localparam int unsigned PTR_BITS  = ADDR_BITS + 1;

  // Reset value of the verified return path, Gray code of 16'hFFFF
  localparam logic [15:0] VERIFIED_GRAY_RESET = 16'h8000;

  // --------------------------------------------------------------------------
  // Entry memory and write pointer (clk_a)
  // --------------------------------------------------------------------------

  logic [FAST_ENTRY_BITS-1:0] entry_memory [DEPTH];
  logic [PTR_BITS-1:0]        write_pointer;
  logic [PTR_BITS-1:0]        write_next;
  logic [PTR_BITS-1:0]        write_gray;
  logic [PTR_BITS-1:0]        read_gray_a;
  logic [PTR_BITS-1:0]        read_pointer_a;
  logic [PTR_BITS-1:0]        free_next;
  logic [PTR_BITS-1:0]        read_pointer;
  logic [PTR_BITS-1:0]        read_next;
  logic [PTR_BITS-1:0]        read_gray;
  logic [PTR_BITS-1:0]        write_gray_fab;
  logic                       clear_request;
  logic                       clear_request_fab;
  logic                       clear_ack;
  logic                       clear_ack_a;
  logic                       clear_done;
  logic                       read_clear_n;

  always_ff @(posedge clk_a) begin
    if (wr_valid) begin
      entry_memory[write_pointer[ADDR_BITS-1:0]] <= wr_entry;
    end
  end

  assign write_next = write_pointer + PTR_BITS'(wr_valid);

  rmu_sync #(
    .WIDTH       (PTR_BITS),
    .RESET_VALUE (PTR_BITS'(0))
  ) u_read_gray_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (read_gray),
    .q     (read_gray_a)
  );

  assign read_pointer_a = PTR_BITS'(gray_decode(16'(read_gray_a)));
  assign free_next      = PTR_BITS'(DEPTH) - (write_next - read_pointer_a);

  // The Gray pointer moves in the same edge as the memory write, and the
  // free count only ever lags the read side. No entry is counted free until
  // the read side has taken its clear, because until then the synchronized
  // read pointer can be one from before the reset.
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      wr_free       <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= PTR_BITS'(gray_encode(16'(write_next)));
      wr_free       <= clear_done ? 4'(free_next) : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Read-side clear handshake
  // --------------------------------------------------------------------------
  // Every reset of the write side raises a clear request that clk_fab answers
  // on its own edges, so a stopped clk_fab holds the write side at no free
  // entries. The write side waits for the whole four-phase handshake, which
  // also lets an acknowledge left from an earlier request run out first.
  rmu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clear_ack_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (clear_ack),
    .q     (clear_ack_a)
  );

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      clear_request <= 1'b1;
      clear_done    <= 1'b0;
    end else begin
      if (clear_ack_a) begin
        clear_request <= 1'b0;
      end
      if (!clear_request && !clear_ack_a) begin
        clear_done <= 1'b1;
      end
    end
  end

  rmu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clear_request_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (clear_request),
    .q     (clear_request_fab)
  );

  // The acknowledge rises in the edge that clears the read pointer
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request_fab;
    end
  end

  assign read_clear_n = clear_n & ~clear_request_fab;

  // --------------------------------------------------------------------------
  // Read pointer and head register (clk_fab)
  // --------------------------------------------------------------------------

  rmu_sync #(
    .WIDTH       (PTR_BITS),
    .RESET_VALUE (PTR_BITS'(0))
  ) u_write_gray_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (write_gray),
    .q     (write_gray_fab)
  );

  // A pointer that the clk_a reset clears in the middle of a cycle
  // can be taken apart by the synchronizer. The third stage keeps it from
  // the read side until the clear, which comes through two stages, holds.
  logic [PTR_BITS-1:0] write_gray_late;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      write_gray_late <= '0;
    end else begin
      write_gray_late <= write_gray_fab;
    end
  end

  // The head entry is held in a register, so that the arbiter behind it
  // starts from flops. A slot is freed when its entry moves into the head.
  logic memory_valid;
  logic head_load;

  assign memory_valid = (read_gray != write_gray_late) & read_clear_n;
  assign head_load    = memory_valid & (~rd_valid | rd_pop);
  assign read_next    = read_pointer + PTR_BITS'(1);

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      rd_valid     <= 1'b0;
    end else if (!read_clear_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      rd_valid     <= 1'b0;
    end else begin
      if (head_load) begin
        read_pointer <= read_next;
        read_gray    <= PTR_BITS'(gray_encode(16'(read_next)));
      end
      rd_valid     <= head_load | (rd_valid & ~rd_pop);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (head_load) begin
      rd_entry <= entry_memory[read_pointer[ADDR_BITS-1:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Release sequence and verified number (clk_fab to clk_a)
  // --------------------------------------------------------------------------

  logic [SEQ_BITS-1:0] rel_gray;
  logic [SEQ_BITS-1:0] rel_gray_a;
  logic [15:0]         verified_gray;
  logic [15:0]         verified_gray_a;

  // The Gray registers follow rel_seq and V, which only rst_fab_n clears.
  // A clk_a reset must leave them running, because held at their reset
  // value they would jump by many bits at its release.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      rel_gray      <= '0;
      verified_gray <= VERIFIED_GRAY_RESET;
    end else begin
      rel_gray      <= SEQ_BITS'(gray_encode(16'(rel_seq)));
      verified_gray <= gray_encode(verified);
    end
  end

  rmu_sync #(
    .WIDTH       (SEQ_BITS),
    .RESET_VALUE (SEQ_BITS'(0))
  ) u_rel_seq_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (rel_gray),
    .q     (rel_gray_a)
  );

  rmu_sync #(
    .WIDTH       (16),
    .RESET_VALUE (VERIFIED_GRAY_RESET)
  ) u_verified_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (verified_gray),
    .q     (verified_gray_a)
  );

  // The verified number is decoded in two registered bytes to avoid one
  // 16-step XOR chain. The extra cycle of lag only makes the ring bound
  // more conservative.
  logic [7:0] verified_high_a;
  logic [7:0] verified_low_gray_a;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rel_seq_a           <= '0;
      verified_high_a     <= 8'hFF;
      verified_low_gray_a <= 8'h00;
      verified_a          <= 16'hFFFF;
    end else begin
      rel_seq_a           <= SEQ_BITS'(gray_decode(16'(rel_gray_a)));
      verified_high_a     <= 8'(gray_decode(16'(verified_gray_a[15:8])));
      verified_low_gray_a <= verified_gray_a[7:0];
      verified_a          <= {verified_high_a,
                              8'(gray_decode(16'(verified_low_gray_a))) ^ {8{verified_high_a[0]}}};
    end
  end

  // --------------------------------------------------------------------------
  // Rollback handshake
  // --------------------------------------------------------------------------

  logic request_sync;

  rmu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (rb_req),
    .q     (request_sync)
  );

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rb_req_a <= 1'b0;
    end else begin
      rb_req_a <= request_hold ? rb_req_a : request_sync;
    end
  end

  assign rb_rising_a = request_sync & ~rb_req_a & ~request_hold;

  // The payload has been stable since before the request rose, so it is
  // captured without synchronizers when the synchronized request rises.
  always_ff @(posedge clk_a) begin
    if (rb_rising_a) begin
      rb_epoch_a    <= rb_epoch;
      rb_interval_a <= rb_interval;
      rb_wseq_a     <= rb_wseq;
    end
  end

  rmu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (rb_ack_a),
    .q     (rb_ack)
  );

endmodule
