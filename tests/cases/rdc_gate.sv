// ============================================================================
// rdc_gate.sv
// Reset crossing through a gate
// ============================================================================

// expect exit: 1
// expect line: ^  rst_a_n +source_q +clk +target_q +register +clk +1$
// expect line: ^RESET CROSSINGS FAIL: 1 unqualified$

module rdc_gate (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic data,
  input  logic enable,
  output logic q
);

  logic source_q;
  logic target_q;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) source_q <= 1'b0;
    else          source_q <= data;
  end

  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) target_q <= 1'b0;
    else          target_q <= source_q & enable;
  end

  assign q = target_q;

endmodule
