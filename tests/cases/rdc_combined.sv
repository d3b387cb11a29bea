// ============================================================================
// rdc_combined.sv
// Reset crossing from a combined, synchronized reset
// ============================================================================

// expect exit: 1
// expect line: ^  rst_a_n +both_q +clk +fab_q +register +clk +1$
// expect line: ^RESET CROSSINGS FAIL: 1 unqualified$

module rdc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 | test_mode;

endmodule

module rdc_combined (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic test_mode,
  input  logic data,
  output logic q
);

  logic a_rst_n;
  logic b_rst_n;
  logic both_rst_n;
  logic both_q;
  logic fab_q;
  logic back_q;

  rdc_reset_sync u_a_sync (
    .clk       (clk),
    .rst_in_n  (rst_a_n),
    .test_mode (test_mode),
    .rst_out_n (a_rst_n)
  );

  rdc_reset_sync u_b_sync (
    .clk       (clk),
    .rst_in_n  (rst_b_n),
    .test_mode (test_mode),
    .rst_out_n (b_rst_n)
  );

  assign both_rst_n = a_rst_n & b_rst_n;

  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) both_q <= 1'b0;
    else             both_q <= data ^ fab_q;
  end

  // Only the path from both_q to fab_q crosses
  always_ff @(posedge clk or negedge b_rst_n) begin
    if (!b_rst_n) fab_q <= 1'b0;
    else          fab_q <= both_q;
  end

  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) back_q <= 1'b0;
    else             back_q <= fab_q;
  end

  assign q = back_q;

endmodule
