// ============================================================================
// rdc_no_reset.sv
// Reset crossing into a register without reset
// ============================================================================

// expect exit: 1
// expect line: ^  clk_b +rst_b_n$
// expect line: ^  rst_a_n +source_q +clk_a +plain_q +no-reset register +clk_b +1$
// expect line: ^RESET CROSSINGS FAIL: 1 unqualified$

module rdc_no_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic data,
  output logic q
);

  logic source_q;
  logic count_q;
  logic plain_q;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) source_q <= 1'b0;
    else          source_q <= data;
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) count_q <= 1'b0;
    else          count_q <= ~count_q;
  end

  always_ff @(posedge clk_b) begin
    plain_q <= source_q ^ count_q;
  end

  assign q = plain_q;

endmodule
