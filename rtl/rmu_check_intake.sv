// ============================================================================
// rmu_check_intake.sv
// Checker intake, CRC-64 fold and interval close
// ============================================================================

module rmu_check_intake
  import rmu_pkg::*;
#(
  parameter int unsigned NUM_CHANNELS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stopping,
  output logic                        idle,
  output logic                        request_hold,

  input  logic                        valid,
  output logic                        ready,
  input  logic                        store_valid,
  input  logic                        close,
  input  logic [31:0]                 addr,
  input  logic [63:0]                 data,
  input  logic [7:0]                  strb,
  input  logic [3:0]                  attr,
  output logic                        rollback,
  output logic [15:0]                 restart,
  output logic                        auto_close_mark,

  output logic                        wr_valid,
  output logic [CHECK_ENTRY_BITS-1:0] wr_entry,
  input  logic [3:0]                  wr_free,

  input  logic [15:0]                 verified,
  input  logic                        rb_req,
  input  logic                        rb_epoch,
  input  logic [15:0]                 rb_interval,
  output logic                        rb_ack
);

  localparam int unsigned PARTITION  = partition_size(NUM_CHANNELS);
  localparam int unsigned COUNT_BITS = $clog2(PARTITION);

  // --------------------------------------------------------------------------
  // Rollback sequencing
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    RB_WAIT   = 3'd0,
    RB_RUN    = 3'd1,
    RB_FLUSH  = 3'd2,
    RB_SETTLE = 3'd3,
    RB_ACKED  = 3'd4
  } rb_state_t;

  rb_state_t rb_state;
  logic      rb_start;
  logic      running;

  assign rb_start = rb_req & ((rb_state == RB_WAIT) | (rb_state == RB_RUN));
  assign running  = (rb_state == RB_RUN) & ~rb_req;

  // Work in flight is dropped when the request is seen, as on the fast side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_state <= RB_WAIT;
      rollback <= 1'b1;
      rb_ack   <= 1'b0;
    end else begin
      case (rb_state)
        RB_WAIT,
        RB_RUN: begin
          if (rb_req) begin
            rb_state <= RB_FLUSH;
            rollback <= 1'b1;
          end
        end
        RB_FLUSH: begin
          rb_state <= RB_SETTLE;
        end
        RB_SETTLE: begin
          rb_state <= RB_ACKED;
          rb_ack   <= 1'b1;
        end
        RB_ACKED: begin
          if (!rb_req) begin
            rb_state <= RB_RUN;
            rollback <= 1'b0;
            rb_ack   <= 1'b0;
          end
        end
        default: begin
          rb_state <= RB_WAIT;
        end
      endcase
    end
  end

  // Restart interval for the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 16'd0;
    end else if (rb_start) begin
      restart <= rb_interval;
    end
  end

  // --------------------------------------------------------------------------
  // Beat capture
  // --------------------------------------------------------------------------

  logic                  beat_valid;
  logic                  beat_store_valid;
  logic                  beat_close;
  logic [STORE_BITS-1:0] beat_message;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_store_valid <= store_valid;
    beat_close       <= close;
    beat_message     <= store_message(addr, data, strb, attr);
  end

  // --------------------------------------------------------------------------
  // Stage 1: classify the beat, message product
  // --------------------------------------------------------------------------

  logic [15:0]           interval;
  logic [15:0]           interval_plus1;
  logic [COUNT_BITS-1:0] external_count;
  logic                  external_last;
  logic                  epoch;

  logic                  external;
  logic                  close_any;
  logic [COUNT_BITS-1:0] external_next;
  logic [63:0]           message_product;

  assign external  = beat_store_valid & beat_message[0];
  assign close_any = beat_close | (external & external_last);

  always_comb begin
    if (close_any) begin
      external_next = '0;
    end else begin
      external_next = external_count + COUNT_BITS'(external);
    end
  end

  // Auto-close marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_close_mark <= 1'b0;
    end else begin
      auto_close_mark <= beat_valid & running & external & external_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_start) begin
      interval       <= rb_interval;
      interval_plus1 <= rb_interval + 16'd1;
      epoch          <= rb_epoch;
      external_count <= '0;
      external_last  <= (PARTITION == 1);
    end else if (beat_valid & running) begin
      if (close_any) begin
        interval       <= interval_plus1;
        interval_plus1 <= interval_plus1 + 16'd1;
      end
      external_count <= external_next;
      external_last  <= (external_next == COUNT_BITS'(PARTITION - 1));
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      message_product[i] = ^(CRC_MESSAGE[i][STORE_BITS-1:0] & beat_message);
    end
  end

  // Stage 1 to 2 register
  logic        fold_valid;
  logic        fold_store;
  logic        fold_close;
  logic [15:0] fold_interval;
  logic [63:0] fold_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= beat_valid & running;
    end
  end

  always_ff @(posedge clk) begin
    fold_store    <= beat_store_valid;
    fold_close    <= close_any;
    fold_interval <= interval;
    fold_product  <= message_product;
  end

  // --------------------------------------------------------------------------
  // Stage 2: fold into the state, build the record
  // --------------------------------------------------------------------------

  logic [63:0] crc_state;
  logic [15:0] store_count;
  logic [63:0] state_single;
  logic [63:0] folded;
  logic [15:0] count_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      state_single[i] = ^(CRC_STATE_SINGLE[i] & crc_state);
    end
  end

  assign folded     = fold_store ? (state_single ^ fold_product) : crc_state;
  assign count_next = store_count + 16'(fold_store);

  always_ff @(posedge clk) begin
    if (rb_start) begin
      crc_state   <= CRC_INIT;
      store_count <= '0;
    end else if (fold_valid) begin
      crc_state   <= fold_close ? CRC_INIT : folded;
      store_count <= fold_close ? 16'd0 : count_next;
    end
  end

  // Record register, written to the crossing in the next cycle
  logic record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= fold_valid & fold_close & ~rb_start;
    end
  end

  always_ff @(posedge clk) begin
    wr_entry <= {epoch, record_payload(folded, count_next, fold_interval)};
  end

  assign wr_valid = record_valid;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // ready is a register, so it covers the beat that may be taken at this
  // edge and the next one, one record and one close each.
  logic [2:0]  backlog;
  logic [3:0]  entries_needed;
  logic [15:0] distance;
  logic [15:0] distance_closed;
  logic        ring_fit;
  logic        ring_fit_closed;
  logic        entries_ok;
  logic        ring_ok;

  assign backlog        = 3'(beat_valid & close_any) + 3'(fold_valid & fold_close) + 3'(record_valid);
  assign entries_needed = 4'(backlog) + (ready ? 4'd1 : 4'd0) + 4'd1;
  assign entries_ok     = (entries_needed <= wr_free);

  // The ring bound is registered for both outcomes of the beat in stage 1,
  // which then only selects one. Formed a cycle early, it reserves one close
  // for the interval that may have closed since and one for ready.
  assign distance        = interval - verified;
  assign distance_closed = interval_plus1 - verified;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_fit        <= 1'b0;
      ring_fit_closed <= 1'b0;
    end else begin
      ring_fit        <= (17'(distance) + 17'd3 <= 17'(PARTITION));
      ring_fit_closed <= (17'(distance_closed) + 17'd3 <= 17'(PARTITION));
    end
  end

  assign ring_ok = (beat_valid & close_any) ? ring_fit_closed : ring_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= running & ~stopping & entries_ok & ring_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Idle for clock stop
  // --------------------------------------------------------------------------

  logic rb_busy;

  assign rb_busy = rb_start | (rb_state == RB_FLUSH) | (rb_state == RB_SETTLE);
  assign idle    = ~ready & ~beat_valid & ~fold_valid & ~record_valid & ~rb_busy;

  // The stop logic sees idle two cycles late, so once the intake has shown
  // idle while stopping, its crossing holds back a new rollback request
  // until the stop ends. The request then waits as when the clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_hold <= 1'b0;
    end else begin
      request_hold <= stopping & (request_hold | idle);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !wr_valid || (wr_free != 4'd0));

endmodule
