// ============================================================================
// rmu_release_queue_checks.sv
// Assertion on the release output queue
// ============================================================================

module rmu_release_queue_checks #(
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
  assert property (@(posedge clk) disable iff (!rst_n) data_valid_q |-> (queue_count_q - 3'(taken_q)) < 3'(DEPTH));

endmodule
