// ============================================================================
// rmu_clear_order_tb.sv
// Crossing free counts across intake resets with clk_fab stopped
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

module rmu_clear_order_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int      N               = `RMU_CHANNELS;
  localparam int      CHANNEL         = N - 1;
  localparam int      FAST_DEPTH      = 8;
  localparam int      CHECK_DEPTH     = 4;
  localparam int      STOPPED_CYCLES  = 200;
  localparam int      PLACE_LIMIT     = 24;
  localparam int      STOP_TIMEOUT    = 200;
  localparam int      QUIET_TIMEOUT   = 4000;
  localparam int      VERDICT_TIMEOUT = 2000;
  localparam realtime WATCHDOG        = 400us;

  localparam realtime PERIOD_FAB = 10.0;
  localparam realtime PERIOD_A   = 8.333;
  localparam realtime PERIOD_B   = 16.667;

  localparam logic [31:0] REG_STATUS    = 32'h004;
  localparam logic [31:0] REG_VERIFIED  = 32'h100;
  localparam logic [31:0] REG_ROLLBACKS = 32'h114;
  localparam logic [31:0] REG_HELD      = 32'h118;

  localparam int DOMAIN_A = 1;
  localparam int DOMAIN_B = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_fab = 1'b0;
  logic clk_a   = 1'b0;
  logic clk_b   = 1'b0;
  bit   fab_running = 1'b1;

  // clk_fab stops low and restarts on its own grid, so no pulse is shortened
  initial begin
    forever begin
      #(PERIOD_FAB / 2.0);
      if (fab_running || clk_fab)
        clk_fab = ~clk_fab;
    end
  end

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

  logic              rst_fab_n    = 1'b0;
  logic              rst_a_n      = 1'b0;
  logic              rst_b_n      = 1'b0;
  logic              stop_fab_req = 1'b0;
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

  logic              ahb_hsel   = 1'b0;
  logic [31:0]       ahb_haddr  = '0;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize  = 3'd2;
  logic [31:0]       ahb_hwdata = '0;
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
    .stop_fab_req         (stop_fab_req),
    .stop_fab_ack         (stop_fab_ack),
    .stop_a_req           (1'b0),
    .stop_a_ack           (stop_a_ack),
    .stop_b_req           (1'b0),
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
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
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
  // Free count checks
  // ==========================================================================

  // The free counts are read inside the design. A netlist without its
  // hierarchy runs the trials with the port checks alone.
`ifdef RMU_INTERNAL_PROBES
  localparam bit PROBES = 1'b1;
`else
  localparam bit PROBES = 1'b0;
`endif

  // Checks while an intake is out of reset, and those of them taken while
  // clk_fab was stopped. A trial with clk_fab stopped must see some of the
  // latter, or it has not tested the case.
  int fast_checks          = 0;
  int fast_stopped_checks  = 0;
  int check_checks         = 0;
  int check_stopped_checks = 0;
  int fast_peak            = 0;
  int check_peak           = 0;
  int fast_excess          = 0;
  int check_excess         = 0;

`ifdef RMU_INTERNAL_PROBES
  initial begin
    if (dut.g_channel[0].u_fast_cdc.DEPTH != FAST_DEPTH || dut.g_channel[0].u_check_cdc.DEPTH != CHECK_DEPTH)
      fail($sformatf("crossing depths %0d and %0d, the bench checks against %0d and %0d",
                     dut.g_channel[0].u_fast_cdc.DEPTH, dut.g_channel[0].u_check_cdc.DEPTH,
                     FAST_DEPTH, CHECK_DEPTH));
  end

  function automatic string stop_note();
    string note = "";
    if (!fab_running)
      note = ", clk_fab stopped";
    return note;
  endfunction

  for (genvar c = 0; c < N; c++) begin : g_free_check
    int          fast_edges  = 0;
    int          check_edges = 0;
    logic [3:0]  fast_free;
    logic [3:0]  check_free;
    logic        fast_in_use;
    logic        check_in_use;

    assign fast_free    = dut.g_channel[c].u_fast_cdc.wr_free;
    assign check_free   = dut.g_channel[c].u_check_cdc.wr_free;
    assign fast_in_use  = dut.g_channel[c].u_fast_intake.rst_n;
    assign check_in_use = dut.g_channel[c].u_check_intake.rst_n;

    // Rising edges since the intake left reset are counted at falling edges,
    // where they do not race the design's registers
    always @(posedge clk_a or negedge clk_a) begin
      if (fast_in_use !== 1'b1) begin
        fast_edges = 0;
      end else begin
        if (clk_a === 1'b0)
          fast_edges++;
        fast_checks++;
        if (!fab_running)
          fast_stopped_checks++;
        if (!$isunknown(fast_free) && int'(fast_free) > fast_peak)
          fast_peak = int'(fast_free);
        if ($isunknown(fast_free) || int'(fast_free) > FAST_DEPTH) begin
          if (fast_excess == 0)
            fail($sformatf("channel %0d: fast crossing wr_free %0d above its depth %0d at clk_a edge %0d after the intake left reset%s",
                           c, fast_free, FAST_DEPTH, clk_a ? fast_edges : fast_edges - 1, stop_note()));
          fast_excess++;
        end
      end
    end

    always @(posedge clk_b or negedge clk_b) begin
      if (check_in_use !== 1'b1) begin
        check_edges = 0;
      end else begin
        if (clk_b === 1'b0)
          check_edges++;
        check_checks++;
        if (!fab_running)
          check_stopped_checks++;
        if (!$isunknown(check_free) && int'(check_free) > check_peak)
          check_peak = int'(check_free);
        if ($isunknown(check_free) || int'(check_free) > CHECK_DEPTH) begin
          if (check_excess == 0)
            fail($sformatf("channel %0d: checker crossing wr_free %0d above its depth %0d at clk_b edge %0d after the intake left reset%s",
                           c, check_free, CHECK_DEPTH, clk_b ? check_edges : check_edges - 1, stop_note()));
          check_excess++;
        end
      end
    end
  end
`else
  initial
    $display("Internal probes off: crossing free counts and depths are not checked");
`endif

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
  // AHB-Lite master
  // ==========================================================================

  // Called at a falling edge of clk_fab, which starts the address phase.
  // Registers are read only while clk_fab runs and no stop is requested.
  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata, output bit error);
    bit first;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("HREADYOUT %b before the address phase of %h", ahb_hreadyout, address));
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    first      = ahb_hresp;
    if (ahb_hreadyout !== 1'b0)
      fail($sformatf("AHB read %h: no wait state", address));
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("AHB read %h: HREADYOUT low in the second data cycle", address));
      for (int i = 0; i < 16 && ahb_hreadyout !== 1'b1; i++)
        @(negedge clk_fab);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (first !== error || $isunknown(error))
      fail($sformatf("AHB read %h: HRESP %b then %b", address, first, error));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    @(negedge clk_fab);
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h answered ERROR", address));
    if ($isunknown(data))
      fail($sformatf("read of %h returned %h", address, data));
  endtask

  function automatic logic [31:0] channel_reg(logic [31:0] offset, int c);
    return offset + 32'(32 * c);
  endfunction

  // ==========================================================================
  // Intake drivers
  // ==========================================================================

  function automatic logic [107:0] held_store(int c, logic [15:0] number, int index);
    logic [31:0] address;
    logic [63:0] data;
    address = 32'h4000_0000 | (32'(c) << 20) | (32'(number[7:0]) << 12) | (32'(index) << 3);
    data    = {16'(number), 16'(index), 16'h5AC3, 16'(c)};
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

  task automatic wait_verdict(int c, logic [15:0] number);
    bit found = 1'b0;
    for (int cycle = 0; cycle < VERDICT_TIMEOUT && !found; cycle++) begin
      @(negedge clk_fab);
      if (fab_verdict_valid === 1'b1 && fab_verdict_channel == 3'(c)
          && fab_verdict_interval == number) begin
        found = 1'b1;
        if (fab_verdict_match !== 1'b1)
          fail($sformatf("channel %0d: interval %0d gave a mismatch", c, number));
      end
    end
    if (!found)
      fail($sformatf("channel %0d: no verdict for interval %0d within %0d cycles",
                     c, number, VERDICT_TIMEOUT));
  endtask

  logic [15:0] next_number [N];
  int          intervals_done = 0;

  task automatic pass_interval(int c, int stores);
    fork
      fast_interval(c, next_number[c], stores);
      chk_interval(c, next_number[c], stores);
      wait_verdict(c, next_number[c]);
    join
    count_interval(c, stores);
    next_number[c]++;
    intervals_done++;
  endtask

  // ==========================================================================
  // Read pointer placement
  // ==========================================================================

  // The read pointers of the trial channel are counted from the entries that
  // the bench sends. A fast interval of s stores takes s held writes and a
  // record, a checker interval one record, and an intake reset clears the
  // pointers of its own crossings.
  int fast_pointer  = 0;
  int check_pointer = 0;

  task automatic count_interval(int c, int stores);
    if (c == CHANNEL) begin
      fast_pointer  = (fast_pointer + stores + 1) % (2 * FAST_DEPTH);
      check_pointer = (check_pointer + 1) % (2 * CHECK_DEPTH);
    end
  endtask

  task automatic count_reset(int domain);
    if (domain == DOMAIN_A)
      fast_pointer = 0;
    else
      check_pointer = 0;
  endtask

  // The count is held to the design's pointers where they can be read
  function automatic void compare_pointers();
`ifdef RMU_INTERNAL_PROBES
    int fast_read;
    int check_read;
    fast_read  = int'(dut.g_channel[CHANNEL].u_fast_cdc.read_pointer);
    check_read = int'(dut.g_channel[CHANNEL].u_check_cdc.read_pointer);
    if (fast_read != fast_pointer || check_read != check_pointer)
      fail($sformatf("channel %0d: read pointers %0d (fast) and %0d (checker), counted %0d and %0d",
                     CHANNEL, fast_read, check_read, fast_pointer, check_pointer));
`endif
  endfunction

  // A write side cleared to zero against these read pointers counts more
  // free entries than the crossing has
  function automatic bit fast_exposed();
    return fast_pointer inside {[1:FAST_DEPTH-1]};
  endfunction

  function automatic bit check_exposed();
    return check_pointer inside {[1:CHECK_DEPTH-1]};
  endfunction

  // The checker pointer is brought to 1 or 2 first, and one interval sized
  // to land the fast pointer on 4 moves it to 2 or 3
  task automatic place_pointers(int c);
    int stores;
    compare_pointers();
    for (int attempt = 0; attempt < PLACE_LIMIT && !(fast_exposed() && check_exposed()); attempt++) begin
      if (!(check_pointer inside {1, 2})) begin
        stores = 1;
      end else begin
        stores = (3 - fast_pointer) % (2 * FAST_DEPTH);
        if (stores <= 0)
          stores += 2 * FAST_DEPTH;
      end
      pass_interval(c, stores);
      compare_pointers();
    end
    if (!(fast_exposed() && check_exposed()))
      fail($sformatf("channel %0d: read pointers %0d and %0d not placed within %0d intervals",
                     c, fast_pointer, check_pointer, PLACE_LIMIT));
  endtask

  // ==========================================================================
  // Stop handshake
  // ==========================================================================

  task automatic stop_fab();
    int cycles = 0;
    @(negedge clk_fab);
    stop_fab_req = 1'b1;
    while (stop_fab_ack !== 1'b1 && cycles < STOP_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (stop_fab_ack !== 1'b1)
      fail($sformatf("no stop_fab_ack within %0d cycles", STOP_TIMEOUT));
    $display("%0.3f ns %s: stop_fab_ack %0d cycles after the request, clk_fab held low",
             $realtime, phase_name, cycles);
    fab_running = 1'b0;
  endtask

  // The request falls only once the clock runs again
  task automatic restart_fab();
    int cycles = 0;
    fab_running = 1'b1;
    repeat (4)
      @(negedge clk_fab);
    stop_fab_req = 1'b0;
    while (stop_fab_ack !== 1'b0 && cycles < STOP_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (stop_fab_ack !== 1'b0)
      fail($sformatf("stop_fab_ack still high %0d cycles after the request fell", STOP_TIMEOUT));
  endtask

  // ==========================================================================
  // Settling after a rollback
  // ==========================================================================

  task automatic wait_rollbacks();
    int cycles = 0;
    while ((fast_rollback !== '0 || chk_rollback !== '0) && cycles < QUIET_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (fast_rollback !== '0 || chk_rollback !== '0)
      fail($sformatf("fast_rollback %b chk_rollback %b %0d cycles after the reset",
                     fast_rollback, chk_rollback, QUIET_TIMEOUT));
  endtask

  task automatic wait_quiet(int c);
    logic [31:0] status;
    logic [31:0] held;
    int          cycles = 0;
    do begin
      reg_read(REG_STATUS, status);
      cycles += 4;
    end while ((status[c] || status[8 + c]) && cycles < QUIET_TIMEOUT);
    if (status[c] || status[8 + c])
      fail($sformatf("channel %0d: STATUS %h still shows the rollback", c, status));
    do begin
      reg_read(channel_reg(REG_HELD, c), held);
      cycles += 4;
    end while ((held != 0 || response_id.size() != 0) && cycles < QUIET_TIMEOUT);
    if (held != 0)
      fail($sformatf("channel %0d: HELD still reads %0d", c, held));
  endtask

  // Every channel must restart at the interval after its last match
  logic [31:0] rollbacks_seen [N];

  task automatic check_restart(int expected_rollbacks);
    logic [31:0] verified;
    logic [31:0] rollbacks;
    wait_rollbacks();
    for (int c = 0; c < N; c++) begin
      wait_quiet(c);
      reg_read(channel_reg(REG_VERIFIED, c), verified);
      reg_read(channel_reg(REG_ROLLBACKS, c), rollbacks);
      if (verified !== {16'd0, 16'(next_number[c] - 16'd1)})
        fail($sformatf("channel %0d: VERIFIED reads %0d, expected %0d", c, verified, next_number[c] - 16'd1));
      if (fast_restart[c*16 +: 16] !== next_number[c] || chk_restart[c*16 +: 16] !== next_number[c])
        fail($sformatf("channel %0d: fast_restart %0d chk_restart %0d, expected %0d",
                       c, fast_restart[c*16 +: 16], chk_restart[c*16 +: 16], next_number[c]));
      if (rollbacks - rollbacks_seen[c] != 32'(expected_rollbacks))
        fail($sformatf("channel %0d: ROLLBACKS rose by %0d, expected %0d",
                       c, rollbacks - rollbacks_seen[c], expected_rollbacks));
      rollbacks_seen[c] = rollbacks;
    end
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  // One intake reset of the given length, with clk_fab stopped through the
  // handshake or left running. Every channel must then pass an interval.
  task automatic reset_trial(int domain, realtime length, bit stopped);
    int          errors_before;
    int          fast_checks_before;
    int          check_checks_before;
    int          stopped_before;
    string       domain_name;
    string       stop_text = "";

    trials++;
    if (stopped)
      stop_text = " with clk_fab stopped";
    domain_name   = domain == DOMAIN_A ? "rst_a_n" : "rst_b_n";
    phase_name    = $sformatf("trial %0d, %s %0.1f ns%s", trials, domain_name, length, stop_text);
    errors_before = errors;
    fast_peak     = 0;
    check_peak    = 0;
    fast_excess   = 0;
    check_excess  = 0;

    place_pointers(CHANNEL);
    $display("%0.3f ns %s: channel %0d read pointers %0d (fast) and %0d (checker)",
             $realtime, phase_name, CHANNEL, fast_pointer, check_pointer);

    if (stopped)
      stop_fab();
    fast_checks_before  = fast_checks;
    check_checks_before = check_checks;
    stopped_before      = domain == DOMAIN_A ? fast_stopped_checks : check_stopped_checks;

    // reset pulse
    if (domain == DOMAIN_A) begin
      @(negedge clk_a);
      #(PERIOD_A / 4.0);
      rst_a_n = 1'b0;
      #(length);
      rst_a_n = 1'b1;
      repeat (STOPPED_CYCLES)
        @(posedge clk_a);
    end else begin
      @(negedge clk_b);
      #(PERIOD_B / 4.0);
      rst_b_n = 1'b0;
      #(length);
      rst_b_n = 1'b1;
      repeat (STOPPED_CYCLES)
        @(posedge clk_b);
    end
    count_reset(domain);

    if (stopped) begin
      int seen;
      seen = domain == DOMAIN_A ? fast_stopped_checks - stopped_before
                                : check_stopped_checks - stopped_before;
      if (PROBES && seen == 0)
        fail("no free count was checked out of reset while clk_fab was stopped");
      restart_fab();
    end

    check_restart(1);
    for (int c = 0; c < N; c++)
      pass_interval(c, 4);

    if (PROBES)
      $display("%0.3f ns %s: %0d fast and %0d checker free counts checked, peaks %0d and %0d",
               $realtime, phase_name, fast_checks - fast_checks_before,
               check_checks - check_checks_before, fast_peak, check_peak);
    if (fast_excess > 0 || check_excess > 0)
      $display("%0.3f ns %s: %0d fast and %0d checker samples above depth",
               $realtime, phase_name, fast_excess, check_excess);
    if (errors != errors_before)
      failed_trials.push_back(trials);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] data;

    // reset
    #100;
    rst_fab_n = 1'b1;
    #7;
    rst_a_n = 1'b1;
    #5;
    rst_b_n = 1'b1;

    // rollback that follows reset
    wait_rollbacks();
    for (int c = 0; c < N; c++) begin
      wait_quiet(c);
      reg_read(channel_reg(REG_ROLLBACKS, c), rollbacks_seen[c]);
      reg_read(channel_reg(REG_VERIFIED, c), data);
      if (data !== 32'h0000_FFFF)
        fail($sformatf("channel %0d: VERIFIED reads %h after reset", c, data));
      next_number[c] = 16'd0;
    end

    reset_trial(DOMAIN_A, 35.0, 1'b1);
    reset_trial(DOMAIN_B, 35.0, 1'b1);
    reset_trial(DOMAIN_A, 17.0, 1'b1);
    reset_trial(DOMAIN_B, 34.0, 1'b1);
    reset_trial(DOMAIN_A, 35.0, 1'b0);
    reset_trial(DOMAIN_B, 35.0, 1'b0);

    if (PROBES && (fast_checks == 0 || check_checks == 0))
      fail($sformatf("free counts checked %0d (fast) and %0d (checker) times", fast_checks, check_checks));

    finish_bench();
  end

  task automatic finish_bench();
    string list = "";
    foreach (failed_trials[i])
      list = {list, i == 0 ? " (" : ", ", $sformatf("%0d", failed_trials[i])};
    if (list.len() > 0)
      list = {list, ")"};
    $display("%0d trials, %0d failed%s, %0d intervals matched, %0d writes answered",
             trials, failed_trials.size(), list, intervals_done, writes_done);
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
