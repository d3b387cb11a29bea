// ============================================================================
// rdc_black_box.sv
// Black box of unknown kind
// ============================================================================

// expect exit: 2
// expect line: ERROR: cell u_box of type rdc_box is neither a macro nor a clock gate

(* blackbox *)
module rdc_box (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule

module rdc_black_box (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic data,
  output logic q
);

  logic source_q;
  logic target_q;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) source_q <= 1'b0;
    else          source_q <= data;
  end

  rdc_box u_box (
    .clk (clk),
    .d   (source_q),
    .q   (target_q)
  );

  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) q <= 1'b0;
    else          q <= target_q;
  end

endmodule
