// ============================================================================
// rmu.sv
// Redundant-execution matching unit, top level
// ============================================================================

module rmu
  import rmu_pkg::*;
#(
  parameter int unsigned NUM_CHANNELS = 3
) (
  // Clocks, resets and stop handshakes
  input  logic                          clk_fab,
  input  logic                          clk_a,
  input  logic                          clk_b,
  input  logic                          rst_fab_n,
  input  logic                          rst_a_n,
  input  logic                          rst_b_n,
  input  logic                          stop_fab_req,
  output logic                          stop_fab_ack,
  input  logic                          stop_a_req,
  output logic                          stop_a_ack,
  input  logic                          stop_b_req,
  output logic                          stop_b_ack,

  // Test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,

  // Fast intake
  input  logic [NUM_CHANNELS-1:0]       fast_valid,
  output logic [NUM_CHANNELS-1:0]       fast_ready,
  input  logic [NUM_CHANNELS*2-1:0]     fast_store_valid,
  input  logic [NUM_CHANNELS-1:0]       fast_close,
  input  logic [NUM_CHANNELS*2*32-1:0]  fast_addr,
  input  logic [NUM_CHANNELS*2*64-1:0]  fast_data,
  input  logic [NUM_CHANNELS*2*8-1:0]   fast_strb,
  input  logic [NUM_CHANNELS*2*4-1:0]   fast_attr,
  output logic [NUM_CHANNELS-1:0]       fast_rollback,
  output logic [NUM_CHANNELS*16-1:0]    fast_restart,
  output logic [NUM_CHANNELS*2-1:0]     fast_auto_close,

  // Checker intake
  input  logic [NUM_CHANNELS-1:0]       chk_valid,
  output logic [NUM_CHANNELS-1:0]       chk_ready,
  input  logic [NUM_CHANNELS-1:0]       chk_store_valid,
  input  logic [NUM_CHANNELS-1:0]       chk_close,
  input  logic [NUM_CHANNELS*32-1:0]    chk_addr,
  input  logic [NUM_CHANNELS*64-1:0]    chk_data,
  input  logic [NUM_CHANNELS*8-1:0]     chk_strb,
  input  logic [NUM_CHANNELS*4-1:0]     chk_attr,
  output logic [NUM_CHANNELS-1:0]       chk_rollback,
  output logic [NUM_CHANNELS*16-1:0]    chk_restart,
  output logic [NUM_CHANNELS-1:0]       chk_auto_close,

  // AXI4 write master
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [3:0]                    axi_awid,
  output logic [31:0]                   axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  output logic [3:0]                    axi_awcache,
  output logic [2:0]                    axi_awprot,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [63:0]                   axi_wdata,
  output logic [7:0]                    axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [3:0]                    axi_bid,
  input  logic [1:0]                    axi_bresp,

  // AHB-Lite slave
  input  logic                          ahb_hsel,
  input  logic [31:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_irq,

  // Verdict trace and faults
  output logic                          fab_verdict_valid,
  output logic [2:0]                    fab_verdict_channel,
  output logic [15:0]                   fab_verdict_interval,
  output logic                          fab_verdict_match,
  output logic [NUM_CHANNELS-1:0]       fab_fault
);

  localparam int unsigned N  = NUM_CHANNELS;
  localparam int unsigned FB = FAST_ENTRY_BITS;
  localparam int unsigned CB = CHECK_ENTRY_BITS;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Clocks, resets and stop
  // ==========================================================================

  logic gclk_fab;
  logic gclk_a;
  logic gclk_b;
  logic fab_rst_n;
  logic a_rst_n;
  logic b_rst_n;
  logic fab_root_rst_n;
  logic a_rst_fab_sync_n;
  logic b_rst_fab_sync_n;
  logic fab_rst_in_a_n;
  logic fab_rst_in_b_n;
  logic fab_stopping;
  logic a_stopping;
  logic b_stopping;
  logic fab_stopped;
  logic fab_idle;
  logic a_idle;
  logic b_idle;

  rmu_clkrst u_clkrst (
    .clk_fab        (clk_fab),
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .rst_fab_n      (rst_fab_n),
    .rst_a_n        (rst_a_n),
    .rst_b_n        (rst_b_n),
    .stop_fab_req   (stop_fab_req),
    .stop_a_req     (stop_a_req),
    .stop_b_req     (stop_b_req),
    .test_mode      (test_mode),
    .fab_idle       (fab_idle),
    .a_idle         (a_idle),
    .b_idle         (b_idle),
    .gclk_fab       (gclk_fab),
    .gclk_a         (gclk_a),
    .gclk_b         (gclk_b),
    .fab_rst_n      (fab_rst_n),
    .a_rst_n        (a_rst_n),
    .b_rst_n        (b_rst_n),
    .fab_root_rst_n (fab_root_rst_n),
    .a_rst_fab_sync_n (a_rst_fab_sync_n),
    .b_rst_fab_sync_n (b_rst_fab_sync_n),
    .fab_rst_in_a_n (fab_rst_in_a_n),
    .fab_rst_in_b_n (fab_rst_in_b_n),
    .fab_stopping   (fab_stopping),
    .a_stopping     (a_stopping),
    .b_stopping     (b_stopping),
    .fab_stopped    (fab_stopped),
    .stop_fab_ack   (stop_fab_ack),
    .stop_a_ack     (stop_a_ack),
    .stop_b_ack     (stop_b_ack)
  );

  // Intake-side resets
  logic fast_side_rst_n;
  logic check_side_rst_n;

  assign fast_side_rst_n  = a_rst_n & fab_rst_in_a_n;
  assign check_side_rst_n = b_rst_n & fab_rst_in_b_n;

  // ==========================================================================
  // Intakes and crossings
  // ==========================================================================

  logic [N-1:0]          fast_idle;
  logic [N-1:0]          check_idle;

  logic [N-1:0]          fast_rd_valid;
  logic [N*FB-1:0]       fast_rd_entry;
  logic [N-1:0]          fast_rd_pop;
  logic [N-1:0]          check_rd_valid;
  logic [N*CB-1:0]       check_rd_entry;
  logic [N-1:0]          check_rd_pop;

  logic [N*SEQ_BITS-1:0] rel_seq;
  logic [N*16-1:0]       verified;
  logic [N-1:0]          rb_req;
  logic [N-1:0]          epoch;
  logic [N*16-1:0]       rb_interval;
  logic [N*SEQ_BITS-1:0] rb_wseq;
  logic [N-1:0]          fast_rb_ack;
  logic [N-1:0]          check_rb_ack;

  for (genvar c = 0; c < N; c++) begin : g_channel
    logic                fast_wr_valid;
    logic [FB-1:0]       fast_wr_entry;
    logic [3:0]          fast_wr_free;
    logic [SEQ_BITS-1:0] fast_rel_seq;
    logic [15:0]         fast_verified;
    logic                fast_rb_req;
    logic                fast_rb_rising;
    logic                fast_rb_epoch;
    logic [15:0]         fast_rb_interval;
    logic [SEQ_BITS-1:0] fast_rb_wseq;
    logic                fast_rb_ack_a;
    logic                fast_request_hold;

    logic                check_wr_valid;
    logic [CB-1:0]       check_wr_entry;
    logic [3:0]          check_wr_free;
    logic [15:0]         check_verified;
    logic                check_rb_req;
    logic                check_rb_epoch;
    logic [15:0]         check_rb_interval;
    logic                check_rb_ack_b;
    logic                check_request_hold;

    rmu_fast_intake #(
      .NUM_CHANNELS (N)
    ) u_fast_intake (
      .clk             (gclk_a),
      .rst_n           (fast_side_rst_n),
      .stopping        (a_stopping),
      .idle            (fast_idle[c]),
      .request_hold    (fast_request_hold),
      .valid           (fast_valid[c]),
      .ready           (fast_ready[c]),
      .store_valid     (fast_store_valid[2*c +: 2]),
      .close           (fast_close[c]),
      .addr            (fast_addr[2*c*32 +: 64]),
      .data            (fast_data[2*c*64 +: 128]),
      .strb            (fast_strb[2*c*8 +: 16]),
      .attr            (fast_attr[2*c*4 +: 8]),
      .rollback        (fast_rollback[c]),
      .restart         (fast_restart[c*16 +: 16]),
      .auto_close_mark (fast_auto_close[2*c +: 2]),
      .wr_valid        (fast_wr_valid),
      .wr_entry        (fast_wr_entry),
      .wr_free         (fast_wr_free),
      .rel_seq         (fast_rel_seq),
      .verified        (fast_verified),
      .rb_req          (fast_rb_req),
      .rb_rising       (fast_rb_rising),
      .rb_epoch        (fast_rb_epoch),
      .rb_interval     (fast_rb_interval),
      .rb_wseq         (fast_rb_wseq),
      .rb_ack          (fast_rb_ack_a)
    );

    rmu_fast_cdc u_fast_cdc (
      .clk_a         (gclk_a),
      .rst_a_n       (fast_side_rst_n),
      .wr_valid      (fast_wr_valid),
      .wr_entry      (fast_wr_entry),
      .wr_free       (fast_wr_free),
      .rel_seq_a     (fast_rel_seq),
      .verified_a    (fast_verified),
      .rb_req_a      (fast_rb_req),
      .rb_rising_a   (fast_rb_rising),
      .rb_epoch_a    (fast_rb_epoch),
      .rb_interval_a (fast_rb_interval),
      .rb_wseq_a     (fast_rb_wseq),
      .rb_ack_a      (fast_rb_ack_a),
      .request_hold  (fast_request_hold),
      .clk_fab       (gclk_fab),
      .rst_fab_n     (fab_rst_n),
      .clear_n       (a_rst_fab_sync_n),
      .rd_valid      (fast_rd_valid[c]),
      .rd_entry      (fast_rd_entry[c*FB +: FB]),
      .rd_pop        (fast_rd_pop[c]),
      .rel_seq       (rel_seq[c*SEQ_BITS +: SEQ_BITS]),
      .verified      (verified[c*16 +: 16]),
      .rb_req        (rb_req[c]),
      .rb_epoch      (epoch[c]),
      .rb_interval   (rb_interval[c*16 +: 16]),
      .rb_wseq       (rb_wseq[c*SEQ_BITS +: SEQ_BITS]),
      .rb_ack        (fast_rb_ack[c])
    );

    rmu_check_intake #(
      .NUM_CHANNELS (N)
    ) u_check_intake (
      .clk             (gclk_b),
      .rst_n           (check_side_rst_n),
      .stopping        (b_stopping),
      .idle            (check_idle[c]),
      .request_hold    (check_request_hold),
      .valid           (chk_valid[c]),
      .ready           (chk_ready[c]),
      .store_valid     (chk_store_valid[c]),
      .close           (chk_close[c]),
      .addr            (chk_addr[c*32 +: 32]),
      .data            (chk_data[c*64 +: 64]),
      .strb            (chk_strb[c*8 +: 8]),
      .attr            (chk_attr[c*4 +: 4]),
      .rollback        (chk_rollback[c]),
      .restart         (chk_restart[c*16 +: 16]),
      .auto_close_mark (chk_auto_close[c]),
      .wr_valid        (check_wr_valid),
      .wr_entry        (check_wr_entry),
      .wr_free         (check_wr_free),
      .verified        (check_verified),
      .rb_req          (check_rb_req),
      .rb_epoch        (check_rb_epoch),
      .rb_interval     (check_rb_interval),
      .rb_ack          (check_rb_ack_b)
    );

    rmu_check_cdc u_check_cdc (
      .clk_b         (gclk_b),
      .rst_b_n       (check_side_rst_n),
      .wr_valid      (check_wr_valid),
      .wr_entry      (check_wr_entry),
      .wr_free       (check_wr_free),
      .verified_b    (check_verified),
      .rb_req_b      (check_rb_req),
      .rb_epoch_b    (check_rb_epoch),
      .rb_interval_b (check_rb_interval),
      .rb_ack_b      (check_rb_ack_b),
      .request_hold  (check_request_hold),
      .clk_fab       (gclk_fab),
      .rst_fab_n     (fab_rst_n),
      .clear_n       (b_rst_fab_sync_n),
      .rd_valid      (check_rd_valid[c]),
      .rd_entry      (check_rd_entry[c*CB +: CB]),
      .rd_pop        (check_rd_pop[c]),
      .verified      (verified[c*16 +: 16]),
      .rb_req        (rb_req[c]),
      .rb_epoch      (epoch[c]),
      .rb_interval   (rb_interval[c*16 +: 16]),
      .rb_ack        (check_rb_ack[c])
    );
  end

  assign a_idle = &fast_idle;
  assign b_idle = &check_idle;

  // ==========================================================================
  // Fabric core
  // ==========================================================================

  logic [N-1:0]          accept;
  logic [N-1:0]          discard;
  logic [N-1:0]          cancel;
  logic [N-1:0]          drop;
  logic [N-1:0]          failed;
  logic [N-1:0]          ring_busy;
  logic [N-1:0]          walk_pending;

  logic                  hold_valid;
  logic [2:0]            hold_channel;
  logic [127:0]          hold_entry;
  logic                  end_valid;
  logic [2:0]            end_channel;
  logic                  end_has_writes;

  logic                  pair_valid;
  logic [2:0]            pair_channel;
  logic                  pair_side;
  logic [95:0]           pair_record;
  logic [95:0]           pair_partner;
  logic                  pair_has_writes;

  logic                  match_valid;
  logic [2:0]            match_channel;
  logic [N*SEQ_BITS-1:0] restart_wseq;
  logic [N*SEQ_BITS-1:0] held;

  logic [N-1:0]          release_ready;
  logic                  release_valid;
  logic [2:0]            release_channel;
  logic [127:0]          hold_read_data;

  logic [N-1:0]          match_event;
  logic [N-1:0]          mismatch_event;
  logic [15:0]           mismatch_interval;
  logic [N-1:0]          rollback_event;
  logic [N-1:0]          rollback_busy;
  logic [N-1:0]          release_event;
  logic                  axi_error_event;
  logic [3:0]            axi_error_id;
  logic [3:0]            awcache;
  logic                  restart_valid;
  logic [2:0]            restart_channel;
  logic [15:0]           restart_interval;

  logic                  compare_idle;
  logic                  release_idle;

  rmu_ring #(
    .NUM_CHANNELS (N)
  ) u_ring (
    .clk             (gclk_fab),
    .rst_n           (fab_rst_n),
    .stopping        (fab_stopping),
    .fast_rd_valid   (fast_rd_valid),
    .fast_rd_entry   (fast_rd_entry),
    .fast_rd_pop     (fast_rd_pop),
    .check_rd_valid  (check_rd_valid),
    .check_rd_entry  (check_rd_entry),
    .check_rd_pop    (check_rd_pop),
    .epoch           (epoch),
    .accept          (accept),
    .discard         (discard),
    .cancel          (cancel),
    .drop            (drop),
    .hold_valid      (hold_valid),
    .hold_channel    (hold_channel),
    .hold_entry      (hold_entry),
    .end_valid       (end_valid),
    .end_channel     (end_channel),
    .end_has_writes  (end_has_writes),
    .pair_valid      (pair_valid),
    .pair_channel    (pair_channel),
    .pair_side       (pair_side),
    .pair_record     (pair_record),
    .pair_partner    (pair_partner),
    .pair_has_writes (pair_has_writes),
    .busy            (ring_busy)
  );

  rmu_compare #(
    .NUM_CHANNELS (N)
  ) u_compare (
    .clk               (gclk_fab),
    .rst_n             (fab_rst_n),
    .a_rst_sync_n      (a_rst_fab_sync_n),
    .b_rst_sync_n      (b_rst_fab_sync_n),
    .pair_valid        (pair_valid),
    .pair_channel      (pair_channel),
    .pair_side         (pair_side),
    .pair_record       (pair_record),
    .pair_partner      (pair_partner),
    .pair_has_writes   (pair_has_writes),
    .ring_busy         (ring_busy),
    .walk_pending      (walk_pending),
    .fast_rd_valid     (fast_rd_valid),
    .check_rd_valid    (check_rd_valid),
    .epoch             (epoch),
    .accept            (accept),
    .discard           (discard),
    .cancel            (cancel),
    .drop              (drop),
    .failed            (failed),
    .verified          (verified),
    .match_valid       (match_valid),
    .match_channel     (match_channel),
    .restart_wseq      (restart_wseq),
    .rb_req            (rb_req),
    .rb_interval       (rb_interval),
    .rb_wseq           (rb_wseq),
    .fast_rb_ack       (fast_rb_ack),
    .check_rb_ack      (check_rb_ack),
    .restart_valid     (restart_valid),
    .restart_channel   (restart_channel),
    .restart_interval  (restart_interval),
    .match_event       (match_event),
    .mismatch_event    (mismatch_event),
    .mismatch_interval (mismatch_interval),
    .rollback_event    (rollback_event),
    .rollback_busy     (rollback_busy),
    .verdict_valid     (fab_verdict_valid),
    .verdict_channel   (fab_verdict_channel),
    .verdict_interval  (fab_verdict_interval),
    .verdict_match     (fab_verdict_match),
    .fault             (fab_fault),
    .idle              (compare_idle)
  );

  rmu_hold #(
    .NUM_CHANNELS (N)
  ) u_hold (
    .clk             (gclk_fab),
    .rst_n           (fab_rst_n),
    .hold_valid      (hold_valid),
    .hold_channel    (hold_channel),
    .hold_entry      (hold_entry),
    .end_valid       (end_valid),
    .end_channel     (end_channel),
    .end_has_writes  (end_has_writes),
    .match_valid     (match_valid),
    .match_channel   (match_channel),
    .drop            (drop),
    .failed          (failed),
    .release_ready   (release_ready),
    .release_valid   (release_valid),
    .release_channel (release_channel),
    .read_data       (hold_read_data),
    .rel_seq         (rel_seq),
    .restart_wseq    (restart_wseq),
    .held            (held),
    .walk_pending    (walk_pending)
  );

  rmu_release #(
    .NUM_CHANNELS (N)
  ) u_release (
    .clk             (gclk_fab),
    .rst_n           (fab_rst_n),
    .stopping        (fab_stopping),
    .awcache         (awcache),
    .release_ready   (release_ready),
    .release_valid   (release_valid),
    .release_channel (release_channel),
    .read_data       (hold_read_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .release_event   (release_event),
    .axi_error_event (axi_error_event),
    .axi_error_id    (axi_error_id),
    .idle            (release_idle)
  );

  // Fixed burst fields
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'd1;
  assign axi_wlast   = 1'b1;

  assign fab_idle = ~|ring_busy & compare_idle & release_idle;

  // ==========================================================================
  // Registers
  // ==========================================================================

  rmu_regs #(
    .NUM_CHANNELS (N)
  ) u_regs (
    .clk               (clk_fab),
    .rst_n             (fab_root_rst_n),
    .fab_stopping      (fab_stopping),
    .fab_stopped       (fab_stopped),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .match_event       (match_event),
    .mismatch_event    (mismatch_event),
    .release_event     (release_event),
    .rollback_event    (rollback_event),
    .mismatch_interval (mismatch_interval),
    .axi_error_event   (axi_error_event),
    .axi_error_id      (axi_error_id),
    .failed            (failed),
    .rollback_busy     (rollback_busy),
    .verified          (verified),
    .held              (held),
    .awcache           (awcache),
    .restart_valid     (restart_valid),
    .restart_channel   (restart_channel),
    .restart_interval  (restart_interval)
  );

endmodule
