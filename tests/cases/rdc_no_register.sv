// ============================================================================
// rdc_no_register.sv
// Design without registers
// ============================================================================

// expect exit: 2
// expect line: ERROR: rdc_no_register holds no register

module rdc_no_register (
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic data,
  output logic q
);

  assign q = data & rst_a_n & rst_b_n;

endmodule
