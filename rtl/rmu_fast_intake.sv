// ============================================================================
// rmu_fast_intake.sv
// Fast intake, CRC-64 folds and interval close
// ============================================================================

module rmu_fast_intake
  import rmu_pkg::*;
#(
  parameter int unsigned NUM_CHANNELS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stopping,
  output logic                       idle,
  output logic                       request_hold,

  input  logic                       valid,
  output logic                       ready,
  input  logic [1:0]                 store_valid,
  input  logic                       close,
  input  logic [63:0]                addr,
  input  logic [127:0]               data,
  input  logic [15:0]                strb,
  input  logic [7:0]                 attr,
  output logic                       rollback,
  output logic [15:0]                restart,
  output logic [1:0]                 auto_close_mark,

  output logic                       wr_valid,
  output logic [FAST_ENTRY_BITS-1:0] wr_entry,
  input  logic [3:0]                 wr_free,

  input  logic [SEQ_BITS-1:0]        rel_seq,
  input  logic [15:0]                verified,
  input  logic                       rb_req,
  input  logic                       rb_rising,
  input  logic                       rb_epoch,
  input  logic [15:0]                rb_interval,
  input  logic [SEQ_BITS-1:0]        rb_wseq,
  output logic                       rb_ack
);

  localparam int unsigned PARTITION   = partition_size(NUM_CHANNELS);
  localparam int unsigned COUNT_BITS  = $clog2(PARTITION);
  localparam int unsigned STAGE_DEPTH = 8;
  localparam int unsigned STAGE_BITS  = $clog2(STAGE_DEPTH);

  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_SINGLE = 2'd1;
  localparam logic [1:0] MODE_PAIR   = 2'd2;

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

  // Copies of the RUN state and of the beat flag drive the wide counter
  // enables, so that neither the state decode nor one flop carries them all.
  logic [1:0] run_copy;
  logic [1:0] startable_copy;
  logic [1:0] beat_copy;
  logic [1:0] advance;
  logic [1:0] start_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_copy       <= '0;
      startable_copy <= '1;
    end else begin
      run_copy       <= {2{~rb_req & ((rb_state == RB_RUN) | (rb_state == RB_ACKED))}};
      startable_copy <= {2{~rb_req & ((rb_state == RB_WAIT) | (rb_state == RB_RUN) | (rb_state == RB_ACKED))}};
    end
  end

  assign advance    = beat_copy & run_copy & {2{~rb_req}};
  assign start_copy = startable_copy & {2{rb_req}};

  // The pipeline and staging are dropped when the request is seen, because
  // the clk_fab side discards every entry of the old epoch anyway. The
  // acknowledge then trails the last possible crossing write by two cycles.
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
  logic [1:0]            beat_store_valid;
  logic                  beat_close;
  logic [STORE_BITS-1:0] beat_message [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_copy  <= '0;
    end else begin
      beat_valid <= valid & ready;
      beat_copy  <= {2{valid & ready}};
    end
  end

  always_ff @(posedge clk) begin
    beat_store_valid <= store_valid;
    beat_close       <= close;
    beat_message[0]  <= store_message(addr[31:0], data[63:0], strb[7:0], attr[3:0]);
    beat_message[1]  <= store_message(addr[63:32], data[127:64], strb[15:8], attr[7:4]);
  end

  // --------------------------------------------------------------------------
  // Stage 1: classify the beat, message products
  // --------------------------------------------------------------------------

  logic [15:0]           interval;
  logic [15:0]           interval_plus1;
  logic [7:0]            interval_high_plus1;
  logic [SEQ_BITS-1:0]   write_seq;
  logic [SEQ_BITS-1:0]   write_seq_plus1;
  logic [SEQ_BITS-1:0]   write_seq_plus2;
  logic [SEQ_BITS-1:0]   open_start;
  logic [COUNT_BITS-1:0] external_count;
  logic                  external_last;
  logic                  external_second_last;
  logic                  split_near;
  logic                  split_ahead;
  logic                  epoch;

  logic                  slot0;
  logic                  slot1;
  logic                  external0;
  logic                  external1;
  logic                  split;
  logic [COUNT_BITS-1:0] external_sum;
  logic                  auto_close;
  logic                  close_first;
  logic                  close_second;
  logic [1:0]            beat_mode;
  logic [1:0]            beat_writes;
  logic [1:0]            beat_closes;
  logic [2:0]            beat_entries;
  logic [COUNT_BITS-1:0] external_next;

  // Slot 1 counts only together with slot 0
  assign slot0     = beat_store_valid[0];
  assign slot1     = beat_store_valid[1] & beat_store_valid[0];
  assign external0 = slot0 & beat_message[0][0];
  assign external1 = slot1 & beat_message[1][0];

  // P-th external store in slot 0 with a slot 1 store behind it
  assign split        = external0 & slot1 & external_last;
  assign external_sum = external_count + COUNT_BITS'(external0) + COUNT_BITS'(external1);
  assign auto_close   = (external_last & (external0 ^ external1)) | (external_second_last & external0 & external1);
  assign close_first  = split | beat_close | auto_close;
  assign close_second = split & beat_close;

  always_comb begin
    if (split) begin
      beat_mode = MODE_SINGLE;
    end else if (slot1) begin
      beat_mode = MODE_PAIR;
    end else if (slot0) begin
      beat_mode = MODE_SINGLE;
    end else begin
      beat_mode = MODE_NONE;
    end
  end

  assign beat_writes  = 2'(external0) + 2'(external1);
  assign beat_closes  = 2'(close_first) + 2'(close_second);
  assign beat_entries = 3'(beat_writes) + 3'(beat_closes);

  always_comb begin
    if (split) begin
      external_next = close_second ? '0 : COUNT_BITS'(external1);
    end else if (close_first) begin
      external_next = '0;
    end else begin
      external_next = external_sum;
    end
  end

  // Auto-close markers, one per slot
  logic [1:0] auto_close_slot;

  assign auto_close_slot[0] = external0 & external_last;
  assign auto_close_slot[1] = external1 & ((external_last & ~external0) | (external_second_last & external0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_close_mark <= '0;
    end else begin
      auto_close_mark <= auto_close_slot & {2{beat_valid & running}};
    end
  end

  // Counters with incremented copies
  logic [SEQ_BITS-1:0] write_seq_step [5];
  logic [SEQ_BITS-1:0] open_start_next;

  always_comb begin
    write_seq_step[0] = write_seq;
    write_seq_step[1] = write_seq_plus1;
    write_seq_step[2] = write_seq_plus2;
    write_seq_step[3] = write_seq_plus2 + SEQ_BITS'(1);
    write_seq_step[4] = write_seq_plus2 + SEQ_BITS'(2);
  end

  // open_start is the sequence number of the first write of the open
  // interval, which is write_seq less the external count
  always_comb begin
    if (split & ~close_second) begin
      open_start_next = write_seq_plus1;
    end else if (close_first) begin
      open_start_next = write_seq_step[3'(beat_writes)];
    end else begin
      open_start_next = open_start;
    end
  end

  // Interval number as a split counter. The low byte adds the closes, and
  // its carry selects the high byte or the registered high byte plus one, so
  // no 16-bit carry chain lies behind the close logic.
  logic [8:0] interval_low_step [4];
  logic [7:0] interval_high_step;
  logic [8:0] interval_low_next;
  logic [8:0] interval_low_next_plus1;
  logic [8:0] restart_low_plus1;
  logic [7:0] restart_high_plus1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      interval_low_step[k] = 9'(interval[7:0]) + 9'(k);
    end
  end

  assign interval_high_step      = interval_high_plus1 + 8'd1;
  assign interval_low_next       = interval_low_step[beat_closes];
  assign interval_low_next_plus1 = interval_low_step[beat_closes + 2'd1];
  assign restart_low_plus1       = 9'(rb_interval[7:0]) + 9'd1;
  assign restart_high_plus1      = rb_interval[15:8] + 8'd1;

  always_ff @(posedge clk) begin
    if (start_copy[0]) begin
      interval            <= rb_interval;
      interval_plus1      <= {restart_low_plus1[8] ? restart_high_plus1 : rb_interval[15:8], restart_low_plus1[7:0]};
      interval_high_plus1 <= restart_high_plus1;
    end else if (advance[0]) begin
      interval            <= {interval_low_next[8] ? interval_high_plus1 : interval[15:8], interval_low_next[7:0]};
      interval_plus1      <= {interval_low_next_plus1[8] ? interval_high_plus1 : interval[15:8], interval_low_next_plus1[7:0]};
      interval_high_plus1 <= interval_low_next[8] ? interval_high_step : interval_high_plus1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_copy[1]) begin
      write_seq            <= rb_wseq;
      write_seq_plus1      <= rb_wseq + SEQ_BITS'(1);
      write_seq_plus2      <= rb_wseq + SEQ_BITS'(2);
      open_start           <= rb_wseq;
      epoch                <= rb_epoch;
      external_count       <= '0;
      external_last        <= (PARTITION == 1);
      external_second_last <= (PARTITION == 2);
      split_near           <= (PARTITION <= 5);
      split_ahead          <= (PARTITION <= 7);
    end else if (advance[1]) begin
      write_seq            <= write_seq_step[3'(beat_writes)];
      write_seq_plus1      <= write_seq_step[3'(beat_writes) + 3'd1];
      write_seq_plus2      <= write_seq_step[3'(beat_writes) + 3'd2];
      open_start           <= open_start_next;
      external_count       <= external_next;
      external_last        <= (external_next == COUNT_BITS'(PARTITION - 1));
      external_second_last <= (external_next == COUNT_BITS'(PARTITION - 2));
      split_near           <= ((COUNT_BITS+1)'(external_next) + (COUNT_BITS+1)'(5) >= (COUNT_BITS+1)'(PARTITION));
      split_ahead          <= ((COUNT_BITS+1)'(external_next) + (COUNT_BITS+1)'(7) >= (COUNT_BITS+1)'(PARTITION));
    end
  end

  // Message products. On a split the pair matrix sees slot 0 as zeros and
  // gives the slot 1 product for the next interval.
  logic [2*STORE_BITS-1:0] pair_message;
  logic [63:0]             pair_product;
  logic [63:0]             single_product;

  assign pair_message = {beat_message[0] & {STORE_BITS{~split}}, beat_message[1]};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pair_product[i]   = ^(CRC_MESSAGE[i] & pair_message);
      single_product[i] = ^(CRC_MESSAGE[i][STORE_BITS-1:0] & beat_message[0]);
    end
  end

  // Stage 1 to 2 register
  logic                  fold_valid;
  logic [1:0]            fold_mode;
  logic                  fold_split;
  logic                  fold_close_first;
  logic                  fold_close_second;
  logic                  fold_hold0;
  logic                  fold_hold1;
  logic [15:0]           fold_interval;
  logic [15:0]           fold_interval_plus1;
  logic [63:0]           fold_pair_product;
  logic [63:0]           fold_single_product;
  logic [STORE_BITS-1:0] fold_message [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= beat_valid & running;
    end
  end

  always_ff @(posedge clk) begin
    fold_mode           <= beat_mode;
    fold_split          <= split;
    fold_close_first    <= close_first;
    fold_close_second   <= close_second;
    fold_hold0          <= external0;
    fold_hold1          <= external1;
    fold_interval       <= interval;
    fold_interval_plus1 <= interval_plus1;
    fold_pair_product   <= pair_product;
    fold_single_product <= single_product;
    fold_message        <= beat_message;
  end

  // --------------------------------------------------------------------------
  // Stage 2: fold into the state, build entries
  // --------------------------------------------------------------------------

  logic [63:0] crc_state;
  logic [15:0] store_count;
  logic [15:0] store_count_plus1;
  logic [15:0] store_count_plus2;
  logic [7:0]  store_count_high_plus1;
  logic [63:0] state_single;
  logic [63:0] state_pair;
  logic [63:0] folded;
  logic [63:0] second_signature;
  logic [15:0] count_first;
  logic [15:0] interval_second;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      state_single[i] = ^(CRC_STATE_SINGLE[i] & crc_state);
      state_pair[i]   = ^(CRC_STATE_PAIR[i] & crc_state);
    end
  end

  always_comb begin
    case (fold_mode)
      MODE_SINGLE: folded = state_single ^ fold_single_product;
      MODE_PAIR:   folded = state_pair ^ fold_pair_product;
      default:     folded = crc_state;
    endcase
  end

  // Slot 1 of a split starts the next interval from the initial value.
  assign second_signature = CRC_INIT_SINGLE ^ fold_pair_product;
  // The count carries incremented copies, so the record needs no adder
  always_comb begin
    case (fold_mode)
      MODE_SINGLE: count_first = store_count_plus1;
      MODE_PAIR:   count_first = store_count_plus2;
      default:     count_first = store_count;
    endcase
  end
  assign interval_second  = fold_interval_plus1;

  // Count copies as a split counter, as for the interval number
  logic [1:0]  count_added;
  logic [8:0]  count_low_step [5];
  logic [15:0] count_step [3];
  logic [7:0]  count_high_step;

  always_comb begin
    case (fold_mode)
      MODE_SINGLE: count_added = 2'd1;
      MODE_PAIR:   count_added = 2'd2;
      default:     count_added = 2'd0;
    endcase
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      count_low_step[k] = 9'(store_count[7:0]) + 9'(k);
    end
    for (int j = 0; j < 3; j++) begin
      count_step[j][7:0]  = count_low_step[3'(count_added) + 3'(j)][7:0];
      count_step[j][15:8] = count_low_step[3'(count_added) + 3'(j)][8] ? store_count_high_plus1 : store_count[15:8];
    end
  end

  assign count_high_step = count_low_step[3'(count_added)][8] ? store_count_high_plus1 + 8'd1 : store_count_high_plus1;

  always_ff @(posedge clk) begin
    if (rb_start) begin
      crc_state              <= CRC_INIT;
      store_count            <= 16'd0;
      store_count_plus1      <= 16'd1;
      store_count_plus2      <= 16'd2;
      store_count_high_plus1 <= 8'd1;
    end else if (fold_valid) begin
      if (fold_split) begin
        crc_state              <= fold_close_second ? CRC_INIT : second_signature;
        store_count            <= fold_close_second ? 16'd0 : 16'd1;
        store_count_plus1      <= fold_close_second ? 16'd1 : 16'd2;
        store_count_plus2      <= fold_close_second ? 16'd2 : 16'd3;
        store_count_high_plus1 <= 8'd1;
      end else if (fold_close_first) begin
        crc_state              <= CRC_INIT;
        store_count            <= 16'd0;
        store_count_plus1      <= 16'd1;
        store_count_plus2      <= 16'd2;
        store_count_high_plus1 <= 8'd1;
      end else begin
        crc_state              <= folded;
        store_count            <= count_step[0];
        store_count_plus1      <= count_step[1];
        store_count_plus2      <= count_step[2];
        store_count_high_plus1 <= count_high_step;
      end
    end
  end

  // Entries in program order: slot 0 write, split record, slot 1 write,
  // closing record
  logic [FAST_ENTRY_BITS-1:0] push_entry [4];
  logic [3:0]                 push_present;
  logic [1:0]                 push_offset [4];
  logic [2:0]                 push_total;
  logic [RECORD_BITS-1:0]     first_record;
  logic [RECORD_BITS-1:0]     second_record;

  assign first_record  = record_payload(folded, count_first, fold_interval);
  assign second_record = record_payload(second_signature, 16'd1, interval_second);

  assign push_entry[0] = fast_write_entry(epoch, fold_interval, fold_message[0]);
  assign push_entry[1] = fast_record_entry(epoch, first_record);
  assign push_entry[2] = fast_write_entry(epoch, fold_split ? interval_second : fold_interval, fold_message[1]);
  assign push_entry[3] = fast_record_entry(epoch, fold_split ? second_record : first_record);

  assign push_present[0] = fold_valid & fold_hold0;
  assign push_present[1] = fold_valid & fold_split;
  assign push_present[2] = fold_valid & fold_hold1;
  assign push_present[3] = fold_valid & (fold_split ? fold_close_second : fold_close_first);

  assign push_offset[0] = 2'd0;
  assign push_offset[1] = 2'(push_present[0]);
  assign push_offset[2] = 2'(push_present[0]) + 2'(push_present[1]);
  assign push_offset[3] = 2'(push_present[0]) + 2'(push_present[1]) + 2'(push_present[2]);
  assign push_total     = 3'(push_offset[3]) + 3'(push_present[3]);

  // --------------------------------------------------------------------------
  // Staging into the crossing
  // --------------------------------------------------------------------------

  logic [FAST_ENTRY_BITS-1:0] stage_entry [STAGE_DEPTH];
  logic [STAGE_BITS-1:0]      stage_head;
  logic [STAGE_BITS-1:0]      stage_tail;
  logic [STAGE_BITS:0]        stage_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_present[i]) begin
        stage_entry[stage_tail + STAGE_BITS'(push_offset[i])] <= push_entry[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head  <= '0;
      stage_tail  <= '0;
      stage_count <= '0;
    end else if (rb_start) begin
      stage_head  <= '0;
      stage_tail  <= '0;
      stage_count <= '0;
    end else begin
      stage_head  <= stage_head + STAGE_BITS'(wr_valid);
      stage_tail  <= stage_tail + STAGE_BITS'(push_total);
      stage_count <= stage_count + (STAGE_BITS+1)'(push_total) - (STAGE_BITS+1)'(wr_valid);
    end
  end

  // The release sequence is registered here before any compare, so that the
  // wire from the crossing ends in a flop. It can only have grown since, so
  // every use of the late copy understates the free room.
  logic [SEQ_BITS-1:0] rel_seq_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_seq_late <= '0;
    end else begin
      rel_seq_late <= rel_seq;
    end
  end

  // A held write leaves only while the partition has a free slot. The slot 1
  // write of a split can find the partition full of its own interval, and it
  // waits here until the fab releases that interval.
  //
  // The free-slot flag is a register formed from the last cycle's release
  // sequence, which can only have grown since, so it errs on the safe side.
  logic [SEQ_BITS-1:0] sent_seq;
  logic [SEQ_BITS-1:0] sent_outstanding;
  logic                slot_free;
  logic                head_write;
  logic                sending;
  logic                parked;

  assign wr_entry         = stage_entry[stage_head];
  assign head_write       = ~wr_entry[FAST_ENTRY_BITS-2];
  assign sent_outstanding = sent_seq - rel_seq_late;
  assign parked           = (stage_count != '0) & head_write & ~slot_free;
  assign wr_valid         = (stage_count != '0) & ~parked;
  assign sending          = wr_valid & head_write;

  always_ff @(posedge clk) begin
    if (rb_start) begin
      sent_seq <= rb_wseq;
    end else if (sending) begin
      sent_seq <= sent_seq + SEQ_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else if (rb_start) begin
      slot_free <= 1'b0;
    end else if (sending) begin
      slot_free <= (sent_outstanding < SEQ_BITS'(PARTITION - 1));
    end else begin
      slot_free <= (sent_outstanding < SEQ_BITS'(PARTITION));
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // ready is a register, so it must cover the beat that may be taken at this
  // edge as well as the next one. A beat gives at most two writes, and three
  // entries and one close unless it splits. Only one beat in flight can
  // split, and only when the external count is within five of P
  // (split_near), which then reserves one more entry. The ring bound looks
  // one beat further ahead and uses seven (split_ahead) for its extra close.
  //
  // Crossing room is exact. claimed_entries counts every entry of a beat past
  // stage 1 that is not yet in the crossing, and the beat in stage 1 selects
  // one of the prepared comparisons with its own entry count.
  //
  // Credit and ring bound are registers formed a cycle ahead from the
  // counters before stage 1, so they reserve one beat more than the crossing.
  // Credit alone would stall the open interval for good near P. When every
  // unreleased write belongs to the open interval, beats are taken
  // regardless, because that interval closes at P and any write beyond the
  // partition waits in the staging behind its record.
  localparam int unsigned CLAIM_BITS = STAGE_BITS + 3;

  logic [CLAIM_BITS-1:0] claimed_entries;
  logic [CLAIM_BITS-1:0] entries_reserved;
  logic [2:0]            entries_taken;
  logic [4:0]            entries_fit;
  logic                  entries_ok;

  logic [1:0]            writes_taken;
  logic [2:0]            credit_index;
  logic [SEQ_BITS-1:0]   outstanding;
  logic [4:0]            credit_fit;
  logic                  credit_ok;
  logic                  all_open;

  logic                  accepting;

  logic [1:0]            closes_taken;
  logic [2:0]            ring_index;
  logic [15:0]           distance;
  logic [4:0]            ring_fit;
  logic                  ring_ok;

  // Crossing entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed_entries <= '0;
    end else if (rb_start) begin
      claimed_entries <= '0;
    end else begin
      claimed_entries <= claimed_entries + CLAIM_BITS'((beat_valid & running) ? beat_entries : 3'd0)
                       - CLAIM_BITS'(wr_valid);
    end
  end

  assign entries_reserved = claimed_entries + (accepting ? CLAIM_BITS'(6) : CLAIM_BITS'(3)) + CLAIM_BITS'(split_near);
  assign entries_taken    = beat_valid ? beat_entries : 3'd0;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      entries_fit[k] = (entries_reserved + CLAIM_BITS'(k) <= CLAIM_BITS'(wr_free));
    end
  end

  assign entries_ok = entries_fit[entries_taken];

  // Hold credit, two more beats ahead
  assign writes_taken = beat_valid ? beat_writes : 2'd0;
  assign credit_index = 3'(writes_taken) + (accepting ? 3'd2 : 3'd0);
  assign outstanding  = write_seq - rel_seq_late;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      credit_fit[k] = ((SEQ_BITS+1)'(outstanding) + (SEQ_BITS+1)'(k + 4) <= (SEQ_BITS+1)'(PARTITION));
    end
  end

  // Ring bound, two more closes ahead
  assign closes_taken = beat_valid ? beat_closes : 2'd0;
  assign ring_index   = 3'(closes_taken) + 3'(accepting) + 3'(split_ahead);
  assign distance     = interval - verified;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      ring_fit[k] = (17'(distance) + 17'(k + 2) <= 17'(PARTITION));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
      all_open  <= 1'b0;
      ring_ok   <= 1'b0;
    end else begin
      credit_ok <= credit_fit[credit_index];
      all_open  <= (rel_seq_late == open_start) & ~(beat_valid & close_first);
      ring_ok   <= ring_fit[ring_index];
    end
  end

  // accepting is a copy of ready for the logic inside, so that the port
  // register drives little more than its output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready     <= 1'b0;
      accepting <= 1'b0;
    end else begin
      ready     <= running & ~stopping & entries_ok & ring_ok
                 & (credit_ok | (all_open & ~(beat_valid & close_first)));
      accepting <= running & ~stopping & entries_ok & ring_ok
                 & (credit_ok | (all_open & ~(beat_valid & close_first)));
    end
  end

  // --------------------------------------------------------------------------
  // Idle for clock stop
  // --------------------------------------------------------------------------

  logic rb_busy;

  assign rb_busy = rb_start | (rb_state == RB_FLUSH) | (rb_state == RB_SETTLE);

  // idle is registered, so that the stop logic starts from a flop. A request
  // that rises in the next cycle would start a rollback one edge before the
  // gate closes, so it clears idle a cycle early. A parked write waits on a
  // release, never on the crossing, so it does not hold off a stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~accepting & ~beat_valid & ~fold_valid & ((stage_count == '0) | parked) & ~rb_busy & ~rb_rising;
    end
  end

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

  // The reservation in ready holds only while the staging is as deep as the
  // crossing. The sequence and stage registers have no reset and are loaded
  // by the first request, so they are checked only after it.
  logic counters_loaded;

  assign counters_loaded = (rb_state != RB_WAIT);

  assert property (@(posedge clk) disable iff (!rst_n) wr_free <= 4'(STAGE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !wr_valid || (wr_free != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !counters_loaded || (sent_outstanding <= SEQ_BITS'(PARTITION)));
  assert property (@(posedge clk) disable iff (!rst_n) !counters_loaded || (claimed_entries == CLAIM_BITS'(stage_count) + CLAIM_BITS'(push_total)));

endmodule
