// ============================================================================
// rmu_release_select_checks.sv
// Assertion on the release selection
// ============================================================================

module rmu_release_select_checks #(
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
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> !failed[release_channel]);

endmodule
