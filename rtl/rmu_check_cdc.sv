// ============================================================================
// rmu_check_cdc.sv
// Checker record crossing and return paths, clk_b to clk_fab
// ============================================================================

module rmu_check_cdc
  import rmu_pkg::*;
#(
  parameter int unsigned DEPTH = 4
) (
  // clk_b side
  input  logic                          clk_b,
  input  logic                          rst_b_n,
  input  logic                          wr_valid,
  input  logic [CHECK_ENTRY_BITS-1:0]   wr_entry,
  output logic [3:0]                    wr_free,
  output logic [15:0]                   verified_b,
  output logic                          rb_req_b,
  output logic                          rb_epoch_b,
  output logic [15:0]                   rb_interval_b,
  input  logic                          rb_ack_b,
  input  logic                          request_hold,

  // clk_fab side
  input  logic                          clk_fab,
  input  logic                          rst_fab_n,
  input  logic                          clear_n,
  output logic                          rd_valid,
  output logic [CHECK_ENTRY_BITS-1:0]   rd_entry,
  input  logic                          rd_pop,
  input  logic [15:0]                   verified,
  input  logic                          rb_req,
  input  logic                          rb_epoch,
  input  logic [15:0]                   rb_interval,
  output logic                          rb_ack
);

  localparam int unsigned ADDR_BITS = $clog2(DEPTH);
  localparam int unsigned PTR_BITS  = ADDR_BITS + 1;

  // Reset value of the verified return path, Gray code of 16'hFFFF
  localparam logic [15:0] VERIFIED_GRAY_RESET = 16'h8000;

  // --------------------------------------------------------------------------
  // Entry memory and write pointer (clk_b)
  // --------------------------------------------------------------------------

  logic [CHECK_ENTRY_BITS-1:0] entry_memory [DEPTH];
  logic [PTR_BITS-1:0]        write_pointer;
  logic [PTR_BITS-1:0]        write_next;
  logic [PTR_BITS-1:0]        write_gray;
  logic [PTR_BITS-1:0]        read_gray_b;
  logic [PTR_BITS-1:0]        read_pointer_b;
  logic [PTR_BITS-1:0]        free_next;
  logic [PTR_BITS-1:0]        read_pointer;
  logic [PTR_BITS-1:0]        read_next;
  logic [PTR_BITS-1:0]        read_gray;
  logic [PTR_BITS-1:0]        write_gray_fab;
  logic                       clear_request;
  logic                       clear_request_fab;
  logic                       clear_ack;
  logic                       clear_ack_b;
  logic                       clear_done;
  logic                       read_clear_n;

  always_ff @(posedge clk_b) begin
    if (wr_valid) begin
      entry_memory[write_pointer[ADDR_BITS-1:0]] <= wr_entry;
    end
  end

  assign write_next = write_pointer + PTR_BITS'(wr_valid);

  rmu_sync #(
    .WIDTH       (PTR_BITS),
    .RESET_VALUE (PTR_BITS'(0))
  ) u_read_gray_sync (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (read_gray),
    .q     (read_gray_b)
  );

  assign read_pointer_b = PTR_BITS'(gray_decode(16'(read_gray_b)));
  assign free_next      = PTR_BITS'(DEPTH) - (write_next - read_pointer_b);

  // The Gray pointer moves in the same edge as the memory write, and the
  // free count only ever lags the read side. No entry is counted free until
  // the read side has taken its clear, because until then the synchronized
  // read pointer can be one from before the reset.
  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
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
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (clear_ack),
    .q     (clear_ack_b)
  );

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      clear_request <= 1'b1;
      clear_done    <= 1'b0;
    end else begin
      if (clear_ack_b) begin
        clear_request <= 1'b0;
      end
      if (!clear_request && !clear_ack_b) begin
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

  // A pointer that the clk_b reset clears in the middle of a cycle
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
  // Verified number (clk_fab to clk_b)
  // --------------------------------------------------------------------------

  logic [15:0] verified_gray;
  logic [15:0] verified_gray_b;

  // Cleared by rst_fab_n alone, as V is, so that a clk_b reset never makes
  // the Gray code jump
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      verified_gray <= VERIFIED_GRAY_RESET;
    end else begin
      verified_gray <= gray_encode(verified);
    end
  end

  rmu_sync #(
    .WIDTH       (16),
    .RESET_VALUE (VERIFIED_GRAY_RESET)
  ) u_verified_sync (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (verified_gray),
    .q     (verified_gray_b)
  );

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      verified_b <= 16'hFFFF;
    end else begin
      verified_b <= gray_decode(verified_gray_b);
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
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (rb_req),
    .q     (request_sync)
  );

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      rb_req_b <= 1'b0;
    end else begin
      rb_req_b <= request_hold ? rb_req_b : request_sync;
    end
  end

  // The payload has been stable since before the request rose, so it is
  // captured without synchronizers when the synchronized request rises.
  always_ff @(posedge clk_b) begin
    if (request_sync & ~rb_req_b & ~request_hold) begin
      rb_epoch_b    <= rb_epoch;
      rb_interval_b <= rb_interval;
    end
  end

  rmu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (rb_ack_b),
    .q     (rb_ack)
  );

endmodule
