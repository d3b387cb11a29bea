// ============================================================================
// rmu_intake_stop_tb.sv
// Intake ready around clk_a and clk_b stops
// ============================================================================

`timescale 1ns / 1ps

// Sign-off builds the bench on the design's own parameters, so the channel
// count is passed only when RMU_CHANNELS is defined.
`ifdef RMU_CHANNELS
  `define RMU_PARAMETERS #(.NUM_CHANNELS(`RMU_CHANNELS))
`else
  `define RMU_CHANNELS 3
  `define RMU_PARAMETERS
`endif

module rmu_intake_stop_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int      N               = `RMU_CHANNELS;
  localparam int      STORES          = 10;
  localparam int      TRAFFIC_LEAD    = 3;
  localparam int      READY_LIMIT     = 4;
  localparam int      STOP_TIMEOUT    = 200;
  localparam int      VERDICT_TIMEOUT = 2000;
  localparam int      QUIET_TIMEOUT   = 4000;
  localparam realtime WATCHDOG        = 200us;

  localparam realtime PERIOD_FAB = 10.0;
  localparam realtime PERIOD_A   = 8.333;
  localparam realtime PERIOD_B   = 16.667;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_fab = 1'b0;
  logic clk_a   = 1'b0;
  logic clk_b   = 1'b0;

  always #(PERIOD_FAB / 2.0) clk_fab = ~clk_fab;

  initial begin
    #1.3;
    forever #(PERIOD_A / 2.0) clk_a = ~clk_a;
  end

  initial begin
    #2.9;
    forever #(PERIOD_B / 2.0) clk_b = ~clk_b;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic              rst_fab_n  = 1'b0;
  logic              rst_a_n    = 1'b0;
  logic              rst_b_n    = 1'b0;
  logic              stop_a_req = 1'b0;
  logic              stop_b_req = 1'b0;
  logic              stop_fab_ack;
  logic              stop_a_ack;
  logic              stop_b_ack;
  logic [7:0]        scan_out;

  logic [N-1:0]      fast_valid       = '0;
  logic [N-1:0]      fast_ready;
  logic [2*N-1:0]    fast_store_valid = '0;
  logic [N-1:0]      fast_close       = '0;
  logic [2*N*32-1:0] fast_addr        = '0;
  logic [2*N*64-1:0] fast_data        = '0;
  logic [2*N*8-1:0]  fast_strb        = '0;
  logic [2*N*4-1:0]  fast_attr        = '0;
  logic [N-1:0]      fast_rollback;
  logic [N*16-1:0]   fast_restart;
  logic [2*N-1:0]    fast_auto_close;

  logic [N-1:0]      chk_valid        = '0;
  logic [N-1:0]      chk_ready;
  logic [N-1:0]      chk_store_valid  = '0;
  logic [N-1:0]      chk_close        = '0;
  logic [N*32-1:0]   chk_addr         = '0;
  logic [N*64-1:0]   chk_data         = '0;
  logic [N*8-1:0]    chk_strb         = '0;
  logic [N*4-1:0]    chk_attr         = '0;
  logic [N-1:0]      chk_rollback;
  logic [N*16-1:0]   chk_restart;
  logic [N-1:0]      chk_auto_close;

  logic              axi_awvalid;
  logic [3:0]        axi_awid;
  logic [31:0]       axi_awaddr;
  logic [7:0]        axi_awlen;
  logic [2:0]        axi_awsize;
  logic [1:0]        axi_awburst;
  logic [3:0]        axi_awcache;
  logic [2:0]        axi_awprot;
  logic              axi_wvalid;
  logic [63:0]       axi_wdata;
  logic [7:0]        axi_wstrb;
  logic              axi_wlast;
  logic              axi_bvalid = 1'b0;
  logic              axi_bready;
  logic [3:0]        axi_bid    = '0;

  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              ahb_irq;

  logic              fab_verdict_valid;
  logic [2:0]        fab_verdict_channel;
  logic [15:0]       fab_verdict_interval;
  logic              fab_verdict_match;
  logic [N-1:0]      fab_fault;

  rmu `RMU_PARAMETERS dut (
    .clk_fab              (clk_fab),
    .clk_a                (clk_a),
    .clk_b                (clk_b),
    .rst_fab_n            (rst_fab_n),
    .rst_a_n              (rst_a_n),
    .rst_b_n              (rst_b_n),
    .stop_fab_req         (1'b0),
    .stop_fab_ack         (stop_fab_ack),
    .stop_a_req           (stop_a_req),
    .stop_a_ack           (stop_a_ack),
    .stop_b_req           (stop_b_req),
    .stop_b_ack           (stop_b_ack),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out),
    .fast_valid           (fast_valid),
    .fast_ready           (fast_ready),
    .fast_store_valid     (fast_store_valid),
    .fast_close           (fast_close),
    .fast_addr            (fast_addr),
    .fast_data            (fast_data),
    .fast_strb            (fast_strb),
    .fast_attr            (fast_attr),
    .fast_rollback        (fast_rollback),
    .fast_restart         (fast_restart),
    .fast_auto_close      (fast_auto_close),
    .chk_valid            (chk_valid),
    .chk_ready            (chk_ready),
    .chk_store_valid      (chk_store_valid),
    .chk_close            (chk_close),
    .chk_addr             (chk_addr),
    .chk_data             (chk_data),
    .chk_strb             (chk_strb),
    .chk_attr             (chk_attr),
    .chk_rollback         (chk_rollback),
    .chk_restart          (chk_restart),
    .chk_auto_close       (chk_auto_close),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (1'b1),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awcache          (axi_awcache),
    .axi_awprot           (axi_awprot),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (1'b1),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bid              (axi_bid),
    .axi_bresp            (2'b00),
    .ahb_hsel             (1'b0),
    .ahb_haddr            (32'h0),
    .ahb_htrans           (2'b00),
    .ahb_hwrite           (1'b0),
    .ahb_hsize            (3'd2),
    .ahb_hwdata           (32'h0),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_irq              (ahb_irq),
    .fab_verdict_valid    (fab_verdict_valid),
    .fab_verdict_channel  (fab_verdict_channel),
    .fab_verdict_interval (fab_verdict_interval),
    .fab_verdict_match    (fab_verdict_match),
    .fab_fault            (fab_fault)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string phase_name  = "reset";
  string first_error = "";
  int    errors      = 0;
  int    trials      = 0;
  int    failed_trials [$];

  function automatic void fail(string message);
    errors++;
    if (first_error.len() == 0)
      first_error = $sformatf("%0.3f ns %s: %s", $realtime, phase_name, message);
    $error("%0.3f ns %s: %s", $realtime, phase_name, message);
  endfunction

  // ==========================================================================
  // Ready around the acknowledge
  // ==========================================================================

  // Ready is a register of the intake's stopping flag, which falls in the
  // same edge as the acknowledge, so ready stays low in the first cycle
  // after the acknowledge falls as well as while it is high.
  int   fast_openings  = 0;
  int   check_openings = 0;
  logic stop_a_ack_last = 1'b0;
  logic stop_b_ack_last = 1'b0;

  always @(negedge clk_a) begin
    if (stop_a_ack === 1'b1 && fast_ready !== '0)
      fail($sformatf("fast_ready %b while stop_a_ack is high", fast_ready));
    if (stop_a_ack_last === 1'b1 && stop_a_ack === 1'b0) begin
      fast_openings++;
      if (fast_ready !== '0)
        fail($sformatf("fast_ready %b in the clk_a cycle in which stop_a_ack fell", fast_ready));
    end
    stop_a_ack_last = stop_a_ack;
  end

  always @(negedge clk_b) begin
    if (stop_b_ack === 1'b1 && chk_ready !== '0)
      fail($sformatf("chk_ready %b while stop_b_ack is high", chk_ready));
    if (stop_b_ack_last === 1'b1 && stop_b_ack === 1'b0) begin
      check_openings++;
      if (chk_ready !== '0)
        fail($sformatf("chk_ready %b in the clk_b cycle in which stop_b_ack fell", chk_ready));
    end
    stop_b_ack_last = stop_b_ack;
  end

  // ==========================================================================
  // AXI4 write slave
  // ==========================================================================

  // AWREADY and WREADY are tied high, so each write completes in the cycle
  // its AW is presented. The response follows in the next cycle.
  logic [3:0] response_id [$];
  bit         aw_taken    = 1'b0;
  logic [3:0] aw_taken_id = '0;
  bit         b_taken     = 1'b0;
  int         writes_done = 0;

  always @(negedge clk_fab) begin
    if (b_taken) begin
      void'(response_id.pop_front());
      writes_done++;
    end
    if (aw_taken)
      response_id.push_back(aw_taken_id);

    axi_bvalid = response_id.size() > 0;
    axi_bid    = axi_bvalid ? response_id[0] : 4'd0;

    aw_taken    = axi_awvalid === 1'b1;
    aw_taken_id = axi_awid;
    b_taken     = axi_bvalid && axi_bready === 1'b1;
  end

  // ==========================================================================
  // Intake drivers
  // ==========================================================================

  function automatic logic [107:0] held_store(int c, logic [15:0] number, int index);
    logic [31:0] address;
    logic [63:0] data;
    address = 32'h4000_0000 | (32'(c) << 20) | (32'(number[7:0]) << 12) | (32'(index) << 3);
    data    = {16'(number), 16'(index), 16'hC35A, 16'(c)};
    return {address, data, 8'hFF, 4'b0001};
  endfunction

  // Two stores a beat, the interval closed by the last beat
  task automatic fast_interval(int c, logic [15:0] number, int stores);
    int index = 0;
    @(negedge clk_a);
    while (index < stores) begin
      fast_valid[c] = 1'b1;
      fast_close[c] = index + 2 >= stores;
      for (int slot = 0; slot < 2; slot++) begin
        logic [107:0] store;
        store = held_store(c, number, index + slot);
        fast_store_valid[2*c + slot]     = index + slot < stores;
        fast_addr[(2*c + slot)*32 +: 32] = store[107:76];
        fast_data[(2*c + slot)*64 +: 64] = store[75:12];
        fast_strb[(2*c + slot)*8 +: 8]   = store[11:4];
        fast_attr[(2*c + slot)*4 +: 4]   = store[3:0];
      end
      while (fast_ready[c] !== 1'b1)
        @(negedge clk_a);
      @(negedge clk_a);
      index += 2;
    end
    fast_valid[c]              = 1'b0;
    fast_close[c]              = 1'b0;
    fast_store_valid[2*c +: 2] = 2'b00;
  endtask

  task automatic chk_interval(int c, logic [15:0] number, int stores);
    @(negedge clk_b);
    for (int index = 0; index < stores; index++) begin
      logic [107:0] store;
      store = held_store(c, number, index);
      chk_valid[c]         = 1'b1;
      chk_store_valid[c]   = 1'b1;
      chk_close[c]         = index == stores - 1;
      chk_addr[c*32 +: 32] = store[107:76];
      chk_data[c*64 +: 64] = store[75:12];
      chk_strb[c*8 +: 8]   = store[11:4];
      chk_attr[c*4 +: 4]   = store[3:0];
      while (chk_ready[c] !== 1'b1)
        @(negedge clk_b);
      @(negedge clk_b);
    end
    chk_valid[c]       = 1'b0;
    chk_close[c]       = 1'b0;
    chk_store_valid[c] = 1'b0;
  endtask

  // Verdicts of the intervals under way, watched from the start
  bit [N-1:0]  verdict_seen = '1;
  logic [15:0] verdict_wanted [N];

  always @(negedge clk_fab) begin
    if (fab_verdict_valid === 1'b1 && int'(fab_verdict_channel) < N) begin
      int c;
      c = int'(fab_verdict_channel);
      if (fab_verdict_interval == verdict_wanted[c] && !verdict_seen[c]) begin
        verdict_seen[c] = 1'b1;
        if (fab_verdict_match !== 1'b1)
          fail($sformatf("channel %0d: interval %0d gave a mismatch", c, verdict_wanted[c]));
      end
    end
  end

  logic [15:0] next_number [N];
  int          drivers_done;

  // One interval on every channel, both sides, without waiting for it
  task automatic start_traffic();
    verdict_seen = '0;
    drivers_done = 0;
    for (int c = 0; c < N; c++) begin
      automatic int channel = c;
      verdict_wanted[c] = next_number[c];
      fork
        begin
          fast_interval(channel, next_number[channel], STORES);
          drivers_done++;
        end
        begin
          chk_interval(channel, next_number[channel], STORES);
          drivers_done++;
        end
      join_none
    end
  endtask

  task automatic finish_traffic();
    int cycles = 0;
    while ((drivers_done != 2 * N || verdict_seen !== '1) && cycles < VERDICT_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (drivers_done != 2 * N || verdict_seen !== '1)
      fail($sformatf("%0d of %0d interval drivers done and verdicts seen for channels %b within %0d cycles",
                     drivers_done, 2 * N, verdict_seen, VERDICT_TIMEOUT));
    for (int c = 0; c < N; c++)
      next_number[c]++;
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  localparam int DOMAIN_A = 0;
  localparam int DOMAIN_B = 1;

  // Each domain's ports are driven and sampled at its own falling edges
  task automatic tick(int domain);
    if (domain == DOMAIN_A)
      @(negedge clk_a);
    else
      @(negedge clk_b);
  endtask

  function automatic logic domain_ack(int domain);
    return domain == DOMAIN_A ? stop_a_ack : stop_b_ack;
  endfunction

  function automatic bit domain_ready(int domain);
    return domain == DOMAIN_A ? fast_ready === '1 : chk_ready === '1;
  endfunction

  function automatic void set_request(int domain, logic value);
    if (domain == DOMAIN_A)
      stop_a_req = value;
    else
      stop_b_req = value;
  endfunction

  task automatic wait_ready(int domain, string what);
    string name;
    int    cycles = 0;
    name = domain == DOMAIN_A ? "fast_ready" : "chk_ready";
    while (!domain_ready(domain) && cycles < READY_LIMIT) begin
      tick(domain);
      cycles++;
    end
    if (!domain_ready(domain))
      fail($sformatf("%s %b %0d cycles %s", name, domain == DOMAIN_A ? fast_ready : chk_ready,
                     READY_LIMIT, what));
  endtask

  // The request is held hold_cycles after the acknowledge, then dropped
  task automatic handshake(int domain, int hold_cycles, bit traffic);
    string name;
    int    cycles = 0;
    name = domain == DOMAIN_A ? "stop_a_ack" : "stop_b_ack";

    tick(domain);
    set_request(domain, 1'b1);
    while (domain_ack(domain) !== 1'b1 && cycles < STOP_TIMEOUT) begin
      tick(domain);
      cycles++;
    end
    if (domain_ack(domain) !== 1'b1)
      fail($sformatf("no %s within %0d cycles", name, STOP_TIMEOUT));
    $display("%0.3f ns %s: %s %0d cycles after the request", $realtime, phase_name, name, cycles);

    repeat (hold_cycles)
      tick(domain);
    set_request(domain, 1'b0);
    cycles = 0;
    while (domain_ack(domain) !== 1'b0 && cycles < STOP_TIMEOUT) begin
      tick(domain);
      cycles++;
    end
    if (domain_ack(domain) !== 1'b0)
      fail($sformatf("%s still high %0d cycles after the request fell", name, STOP_TIMEOUT));
    if (!traffic)
      wait_ready(domain, "after the acknowledge fell");
  endtask

  // Stops clk_a, clk_b or both. With traffic, every channel has an interval
  // under way when the requests rise.
  task automatic stop_trial(bit stop_a, bit stop_b, int hold_cycles, bit traffic);
    int    errors_before;
    int    fast_before;
    int    check_before;
    string domains;
    string load = "";

    trials++;
    domains = stop_a && stop_b ? "clk_a and clk_b" : stop_a ? "clk_a" : "clk_b";
    if (traffic)
      load = " under traffic";

    phase_name    = $sformatf("trial %0d, %s held %0d cycles%s", trials, domains, hold_cycles, load);
    errors_before = errors;
    fast_before   = fast_openings;
    check_before  = check_openings;

    if (traffic) begin
      start_traffic();
      repeat (TRAFFIC_LEAD)
        @(negedge clk_b);
    end

    fork
      begin
        if (stop_a)
          handshake(DOMAIN_A, hold_cycles, traffic);
      end
      begin
        if (stop_b)
          handshake(DOMAIN_B, hold_cycles, traffic);
      end
    join

    // The monitors count at the edges that ended the handshakes
    tick(DOMAIN_A);
    tick(DOMAIN_B);

    if (traffic) begin
      finish_traffic();
      wait_ready(DOMAIN_A, "after the intervals");
      wait_ready(DOMAIN_B, "after the intervals");
    end

    if (fast_openings - fast_before != int'(stop_a) || check_openings - check_before != int'(stop_b))
      fail($sformatf("%0d stop_a_ack and %0d stop_b_ack falls seen", fast_openings - fast_before,
                     check_openings - check_before));
    if (errors != errors_before)
      failed_trials.push_back(trials);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  // The trials run from one call. With a call each, Verilator split the
  // inlined forks across functions and its build failed.
  localparam bit TRIAL_STOP_A  [7] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
  localparam bit TRIAL_STOP_B  [7] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
  localparam int TRIAL_HOLD    [7] = '{8, 8, 20, 0, 8, 8, 12};
  localparam bit TRIAL_TRAFFIC [7] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};

  initial begin
    int cycles;

    // reset
    #100;
    rst_fab_n = 1'b1;
    #7;
    rst_a_n = 1'b1;
    #5;
    rst_b_n = 1'b1;

    // rollback that follows reset
    cycles = 0;
    while ((fast_rollback !== '0 || chk_rollback !== '0 || fast_ready !== '1 || chk_ready !== '1)
           && cycles < QUIET_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (fast_rollback !== '0 || chk_rollback !== '0 || fast_ready !== '1 || chk_ready !== '1)
      fail($sformatf("fast_rollback %b chk_rollback %b fast_ready %b chk_ready %b after the reset rollback",
                     fast_rollback, chk_rollback, fast_ready, chk_ready));
    for (int c = 0; c < N; c++)
      next_number[c] = 16'd0;

    // idle stops, then stops with intervals under way
    foreach (TRIAL_HOLD[t])
      stop_trial(TRIAL_STOP_A[t], TRIAL_STOP_B[t], TRIAL_HOLD[t], TRIAL_TRAFFIC[t]);

    finish_bench();
  end

  task automatic finish_bench();
    string list = "";
    foreach (failed_trials[i])
      list = {list, i == 0 ? " (" : ", ", $sformatf("%0d", failed_trials[i])};
    if (list.len() > 0)
      list = {list, ")"};
    $display("%0d trials, %0d failed%s, %0d writes answered", trials, failed_trials.size(), list, writes_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #(WATCHDOG);
    fail("watchdog");
    finish_bench();
  end

endmodule
