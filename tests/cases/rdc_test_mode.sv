// ============================================================================
// rdc_test_mode.sv
// Crossing path open only in test mode
// ============================================================================

// expect exit: 0
// expect line: ^  Held at 0 +test_mode$
// expect line: ^RESET CROSSINGS PASS$

module rdc_test_mode (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic test_mode,
  input  logic data,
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
    else          target_q <= test_mode ? source_q : data;
  end

  assign q = target_q;

endmodule
