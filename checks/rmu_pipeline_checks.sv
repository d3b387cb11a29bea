// ============================================================================
// rmu_pipeline_checks.sv
// Assertions on the release pipeline
// ============================================================================

// Selection of a failed channel
module rmu_hold_checks #(
  parameter int unsigned N = 4
) (
  input logic         clk,
  input logic         rst_n,
  input logic [N-1:0] failed,
  input logic         release_valid,
  input logic [2:0]   release_channel
);

  // A channel is never selected in a cycle in which its failed flag is set,
  // whatever the registers behind the selection
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> !failed[release_channel])
    else $error("release of failed channel %0d", release_channel);

endmodule

// Output queue room
module rmu_release_checks #(
  parameter int unsigned DEPTH = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       data_valid_q,
  input logic       taken_q,
  input logic [2:0] queue_count_q
);

  // A write read from the hold buffer always finds a free queue slot. The
  // slot of a write taken in the last cycle counts as free.
  assert property (@(posedge clk) disable iff (!rst_n) data_valid_q |-> (queue_count_q - 3'(taken_q)) < 3'(DEPTH))
    else $error("hold read lands on a full queue (%0d entries)", queue_count_q);

endmodule

bind rmu_hold rmu_hold_checks #(.N(NUM_CHANNELS)) u_hold_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .failed          (failed),
  .release_valid   (release_valid),
  .release_channel (release_channel)
);

bind rmu_release rmu_release_checks #(.DEPTH(QUEUE_DEPTH)) u_release_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .data_valid_q  (data_valid_q),
  .taken_q       (taken_q),
  .queue_count_q (queue_count_q)
);
