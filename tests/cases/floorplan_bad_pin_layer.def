# ==========================================================================
# floorplan_bad_pin_layer.def
# Fast cluster pin on li1, below the routing layers
# ==========================================================================
# expect: FAIL layers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1200000 ) ( 1000000 1200000 ) ( 1000000 600000 ) ( 2000000 600000 ) ( 2000000 0 ) ;
ROW ROW_0 unithd 4600 5440 N DO 100 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_ring.g_ring\[0\].u_fast.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 200000 100000 ) N ;
    - u_fast_intake.ready_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 50000 5440 ) N ;
    - scan_tie_lo_0_0 sky130_fd_sc_hd__conb_1 + PLACED ( 60000 5440 ) N ;
    - u_clkrst.u_gate_a sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 70000 5440 ) N ;
END COMPONENTS
PINS 6 ;
    - fast_valid[0] + NET fast_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER li1 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 300000 ) N ;
    - chk_valid[0] + NET chk_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + FIXED ( 1300000 500 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1999500 300000 ) N ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + FIXED ( 1100000 599500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + FIXED ( 999500 700000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + FIXED ( 999500 710000 ) N ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( u_fast_intake.ready_q SCE ) + USE SIGNAL ;
    - scan_tie_lo_0_0 ( scan_tie_lo_0_0 LO ) ( u_fast_intake.ready_q SCD ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_clkrst.u_gate_a SCE ) + USE SIGNAL ;
    - clk_a ( PIN clk_a ) ( u_clkrst.u_gate_a CLK ) + USE SIGNAL ;
END NETS
END DESIGN
