// ============================================================================
// scan_small.v
// Eight short scan chains for the shift testbench
// ============================================================================

module rmu(clk_fab, clk_a, clk_b, rst_fab_n, rst_a_n, rst_b_n, test_mode, scan_en,
    scan_in, scan_out);
  input clk_fab;
  input clk_a;
  input clk_b;
  input rst_fab_n;
  input rst_a_n;
  input rst_b_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire func_one;
  wire func_zero;
  wire gclk_a;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain2_q0;
  wire chain2_q1;
  wire chain3_q0;
  wire chain4_q0;
  wire chain4_q1;
  wire chain5_q0;
  wire chain5_q1;
  wire chain6_q0;
  wire chain7_q0;
  wire chain7_q1;

  // Functional inputs and the clk_a root gate, held closed outside test mode
  sky130_fd_sc_hd__conb_1 func_tie (.HI(func_one), .LO(func_zero));
  sky130_fd_sc_hd__sdlclkp_4 gate_a (.CLK(clk_a), .GATE(func_zero), .SCE(test_mode), .GCLK(gclk_a));

  // Chains 0 to 3 on clk_fab
  sky130_fd_sc_hd__sdfrtp_1 chain0_flop0 (.CLK(clk_fab), .D(func_one), .RESET_B(rst_fab_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain0_flop1 (.CLK(clk_fab), .D(func_one), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
  sky130_fd_sc_hd__sdfxtp_1 chain0_flop2 (.CLK(clk_fab), .D(func_one), .SCD(chain0_q1), .SCE(scan_en), .Q(chain0_q2));
  sky130_fd_sc_hd__sdfxtp_1 chain0_flop3 (.CLK(clk_fab), .D(func_one), .SCD(chain0_q2), .SCE(scan_en), .Q(scan_out[0]));

  sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.CLK(clk_fab), .D(func_one), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain1_flop1 (.CLK(clk_fab), .D(func_one), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
  sky130_fd_sc_hd__sdfstp_1 chain1_flop2 (.CLK(clk_fab), .D(func_one), .SET_B(rst_fab_n), .SCD(chain1_q1), .SCE(scan_en), .Q(chain1_q2));
  sky130_fd_sc_hd__sdfxtp_1 chain1_flop3 (.CLK(clk_fab), .D(func_one), .SCD(chain1_q2), .SCE(scan_en), .Q(scan_out[1]));

  sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.CLK(clk_fab), .D(func_one), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain2_flop1 (.CLK(clk_fab), .D(func_one), .SCD(chain2_q0), .SCE(scan_en), .Q(chain2_q1));
  sky130_fd_sc_hd__sdfxtp_1 chain2_flop2 (.CLK(clk_fab), .D(func_one), .SCD(chain2_q1), .SCE(scan_en), .Q(scan_out[2]));

  sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.CLK(clk_fab), .D(func_one), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain3_flop1 (.CLK(clk_fab), .D(func_one), .SCD(chain3_q0), .SCE(scan_en), .Q(scan_out[3]));

  // Chains 4 to 6 on clk_a, chain 4 behind the root gate
  sky130_fd_sc_hd__sdfrtp_1 chain4_flop0 (.CLK(gclk_a), .D(func_one), .RESET_B(rst_a_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain4_flop1 (.CLK(gclk_a), .D(func_one), .SCD(chain4_q0), .SCE(scan_en), .Q(chain4_q1));
  sky130_fd_sc_hd__sdfxtp_1 chain4_flop2 (.CLK(gclk_a), .D(func_one), .SCD(chain4_q1), .SCE(scan_en), .Q(scan_out[4]));

  sky130_fd_sc_hd__sdfxtp_1 chain5_flop0 (.CLK(clk_a), .D(func_one), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain5_flop1 (.CLK(clk_a), .D(func_one), .SCD(chain5_q0), .SCE(scan_en), .Q(chain5_q1));
  sky130_fd_sc_hd__sdfxtp_1 chain5_flop2 (.CLK(clk_a), .D(func_one), .SCD(chain5_q1), .SCE(scan_en), .Q(scan_out[5]));

  sky130_fd_sc_hd__sdfxtp_1 chain6_flop0 (.CLK(clk_a), .D(func_one), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain6_flop1 (.CLK(clk_a), .D(func_one), .SCD(chain6_q0), .SCE(scan_en), .Q(scan_out[6]));

  // Chain 7 on clk_b
  sky130_fd_sc_hd__sdfrtp_1 chain7_flop0 (.CLK(clk_b), .D(func_one), .RESET_B(rst_b_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q0));
  sky130_fd_sc_hd__sdfxtp_1 chain7_flop1 (.CLK(clk_b), .D(func_one), .SCD(chain7_q0), .SCE(scan_en), .Q(chain7_q1));
  sky130_fd_sc_hd__sdfxtp_1 chain7_flop2 (.CLK(clk_b), .D(func_one), .SCD(chain7_q1), .SCE(scan_en), .Q(scan_out[7]));
endmodule
