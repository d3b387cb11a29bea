// ============================================================================
// rdc_lost_reset.sv
// Design without the second reset pin
// ============================================================================

// expect exit: 2
// expect line: ERROR: reset pin rst_b_n is not an input

module rdc_lost_reset (
  input  logic clk,
  input  logic rst_a_n,
  input  logic data,
  output logic q
);

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) q <= 1'b0;
    else          q <= data;
  end

endmodule
