// ============================================================================
// rmu_capture_checks.sv
// Assertion on the rollback capture against the walk
// ============================================================================

module rmu_capture_checks #(
  parameter int unsigned N = 4
) (
  input logic         clk,
  input logic         rst_n,
  input logic [N-1:0] drop,
  input logic [N-1:0] walk_step
);

  // The compare stage forms its walk term from a copy of the hold block's
  // flag and its own match register. A capture in a cycle in which the
  // boundary walks would leave the write pointer behind matched writes.
  for (genvar c = 0; c < N; c++) begin : g_channel
    assert property (@(posedge clk) disable iff (!rst_n) drop[c] |-> !walk_step[c]);
  end

endmodule
