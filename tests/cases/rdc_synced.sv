// ============================================================================
// rdc_synced.sv
// Reset crossing into a two-flop synchronizer
// ============================================================================

// expect exit: 0
// expect line: ^  rst_a_n +source_q +clk +u_sync\.stage1 +register +clk +1$
// expect line: ^RESET CROSSINGS PASS$

module rdc_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

module rdc_synced (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic data,
  input  logic enable,
  output logic q
);

  logic source_q;
  logic synced;
  logic target_q;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) source_q <= 1'b0;
    else          source_q <= data;
  end

  rdc_sync u_sync (
    .clk   (clk),
    .rst_n (rst_b_n),
    .d     (source_q & enable),
    .q     (synced)
  );

  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) target_q <= 1'b0;
    else          target_q <= synced;
  end

  assign q = target_q;

endmodule
