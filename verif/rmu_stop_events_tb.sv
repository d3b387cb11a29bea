// ============================================================================
// rmu_stop_events_tb.sv
// Counter events and RESTART writes around a clk_fab stop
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

module rmu_stop_events_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int      N                 = `RMU_CHANNELS;
  localparam int      HELD_CHANNEL      = N - 1;
  localparam int      HELD_WRITES       = 12;
  localparam int      RESTART_LAST      = 12;
  localparam int      VERDICT_LAST      = 16;
  localparam int      HELD_RESTART_LAST = 2;
  localparam int      HOLD_CYCLES       = 15;
  localparam int      STOP_TIMEOUT      = 200;
  localparam int      QUIET_TIMEOUT     = 4000;
  localparam int      VERDICT_TIMEOUT   = 2000;
  localparam realtime WATCHDOG          = 2ms;

  localparam realtime PERIOD_FAB = 10.0;
  localparam realtime PERIOD_A   = 8.333;
  localparam realtime PERIOD_B   = 16.667;

  localparam logic [31:0] REG_STATUS    = 32'h004;
  localparam logic [31:0] REG_VERIFIED  = 32'h100;
  localparam logic [31:0] REG_RESTART   = 32'h104;
  localparam logic [31:0] REG_ROLLBACKS = 32'h114;
  localparam logic [31:0] REG_HELD      = 32'h118;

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

  logic              rst_fab_n = 1'b0;
  logic              rst_a_n   = 1'b0;
  logic              rst_b_n   = 1'b0;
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

  string phase_name = "reset";
  int    errors     = 0;
  int    trials     = 0;
  int    failed_trials [$];

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns %s: %s", $realtime, phase_name, message);
  endfunction

  // ==========================================================================
  // Register block events while stopped
  // ==========================================================================

  // The events are read inside the design, so a netlist without its
  // hierarchy runs the bench without this check.
`ifdef RMU_INTERNAL_PROBES
  localparam int EVENT_KINDS = 5;

  logic [N-1:0] match_event;
  logic [N-1:0] mismatch_event;
  logic [N-1:0] release_event;
  logic [N-1:0] rollback_event;
  logic         axi_error_event;

  assign match_event     = dut.u_regs.match_event;
  assign mismatch_event  = dut.u_regs.mismatch_event;
  assign release_event   = dut.u_regs.release_event;
  assign rollback_event  = dut.u_regs.rollback_event;
  assign axi_error_event = dut.u_regs.axi_error_event;

  string   event_name  [EVENT_KINDS] = '{"match_event", "mismatch_event", "release_event",
                                         "rollback_event", "axi_error_event"};
  bit      event_high  [EVENT_KINDS];
  realtime event_since [EVENT_KINDS];
  int      event_cycles[EVENT_KINDS];

  // One report at the first cycle of each episode, and its length when it ends
  always @(negedge clk_fab) begin
    logic [N-1:0] value [EVENT_KINDS];
    bit           high;
    value[0] = match_event;
    value[1] = mismatch_event;
    value[2] = release_event;
    value[3] = rollback_event;
    value[4] = N'(axi_error_event);
    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
      high = stop_fab_ack === 1'b1 && value[kind] !== '0;
      if (high && !event_high[kind]) begin
        event_since[kind]  = $realtime;
        event_cycles[kind] = 0;
        fail($sformatf("u_regs.%s %b high while stop_fab_ack is high",
                       event_name[kind], value[kind]));
      end
      if (high)
        event_cycles[kind]++;
      if (!high && event_high[kind])
        $display("%0.3f ns %s: u_regs.%s was high with stop_fab_ack for %0d cycles from %0.3f ns",
                 $realtime, phase_name, event_name[kind], event_cycles[kind], event_since[kind]);
      event_high[kind] = high;
    end
  end
`else
  initial
    $display("Internal probes off: register block events are not checked during the stop");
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
  // Intake rollback edges
  // ==========================================================================

  int           fast_rises [N];
  int           chk_rises  [N];
  logic [N-1:0] fast_rollback_last = '1;
  logic [N-1:0] chk_rollback_last  = '1;

  always @(negedge clk_a) begin
    for (int c = 0; c < N; c++)
      if (fast_rollback[c] === 1'b1 && fast_rollback_last[c] === 1'b0)
        fast_rises[c]++;
    fast_rollback_last = fast_rollback;
  end

  always @(negedge clk_b) begin
    for (int c = 0; c < N; c++)
      if (chk_rollback[c] === 1'b1 && chk_rollback_last[c] === 1'b0)
        chk_rises[c]++;
    chk_rollback_last = chk_rollback;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Called at a falling edge of clk_fab, which starts the address phase
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    bit first;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("HREADYOUT %b before the address phase of %h", ahb_hreadyout, address));
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    first      = ahb_hresp;
    if (ahb_hreadyout !== 1'b0)
      fail($sformatf("AHB %s %h: no wait state", write ? "write" : "read", address));
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("AHB %s %h: HREADYOUT low in the second data cycle", write ? "write" : "read", address));
      for (int i = 0; i < 16 && ahb_hreadyout !== 1'b1; i++)
        @(negedge clk_fab);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (first !== error || $isunknown(error))
      fail($sformatf("AHB %s %h: HRESP %b then %b", write ? "write" : "read", address, first, error));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    @(negedge clk_fab);
    ahb_transfer(1'b0, address, '0, data, error);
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
    data    = {16'(number), 16'(index), 16'hA5C3, 16'(c)};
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
        fast_store_valid[2*c + slot]        = index + slot < stores;
        fast_addr[(2*c + slot)*32 +: 32]    = store[107:76];
        fast_data[(2*c + slot)*64 +: 64]    = store[75:12];
        fast_strb[(2*c + slot)*8 +: 8]      = store[11:4];
        fast_attr[(2*c + slot)*4 +: 4]      = store[3:0];
      end
      while (fast_ready[c] !== 1'b1)
        @(negedge clk_a);
      @(negedge clk_a);
      index += 2;
    end
    fast_valid[c]               = 1'b0;
    fast_close[c]               = 1'b0;
    fast_store_valid[2*c +: 2]  = 2'b00;
  endtask

  task automatic chk_interval(int c, logic [15:0] number, int stores);
    @(negedge clk_b);
    for (int index = 0; index < stores; index++) begin
      logic [107:0] store;
      store = held_store(c, number, index);
      chk_valid[c]          = 1'b1;
      chk_store_valid[c]    = 1'b1;
      chk_close[c]          = index == stores - 1;
      chk_addr[c*32 +: 32]  = store[107:76];
      chk_data[c*64 +: 64]  = store[75:12];
      chk_strb[c*8 +: 8]    = store[11:4];
      chk_attr[c*4 +: 4]    = store[3:0];
      while (chk_ready[c] !== 1'b1)
        @(negedge clk_b);
      @(negedge clk_b);
    end
    chk_valid[c]       = 1'b0;
    chk_close[c]       = 1'b0;
    chk_store_valid[c] = 1'b0;
  endtask

  // Returns at the falling edge of clk_fab in which the verdict is shown
  task automatic wait_verdict(int c, logic [15:0] number, output bit found);
    found = 1'b0;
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

  // ==========================================================================
  // Stop handshake with a RESTART write
  // ==========================================================================

  int ack_cycles;
  bit walking;

  // The request rises at the current falling edge, and the address phase of
  // the write starts offset cycles later. The request is held HOLD_CYCLES
  // after the acknowledge, then dropped.
  task automatic stop_with_restart(int c, logic [15:0] number, int offset, output bit error);
    logic [31:0] unused;
    stop_fab_req = 1'b1;
    ack_cycles   = -1;
    fork
      begin
        repeat (offset)
          @(negedge clk_fab);
`ifdef RMU_INTERNAL_PROBES
        walking = dut.walk_pending[c];
`endif
        ahb_transfer(1'b1, channel_reg(REG_RESTART, c), {16'd0, number}, unused, error);
      end
      begin
        for (int cycle = 1; cycle <= STOP_TIMEOUT && ack_cycles < 0; cycle++) begin
          @(negedge clk_fab);
          if (stop_fab_ack === 1'b1)
            ack_cycles = cycle;
        end
        if (ack_cycles < 0)
          fail($sformatf("no stop_fab_ack within %0d cycles", STOP_TIMEOUT));
        repeat (HOLD_CYCLES)
          @(negedge clk_fab);
        stop_fab_req = 1'b0;
        for (int cycle = 0; cycle < STOP_TIMEOUT && stop_fab_ack !== 1'b0; cycle++)
          @(negedge clk_fab);
        if (stop_fab_ack !== 1'b0)
          fail($sformatf("stop_fab_ack still high %0d cycles after the request fell", STOP_TIMEOUT));
      end
    join
  endtask

  // ==========================================================================
  // Settling between trials
  // ==========================================================================

  logic [31:0] rollbacks_seen [N];

  // STATUS clears once the rollback handshake has returned to clk_fab
  task automatic wait_quiet(int c, bit held_empty);
    logic [31:0] status;
    logic [31:0] held;
    int          cycles;
    cycles = 0;
    do begin
      reg_read(REG_STATUS, status);
      cycles += 4;
    end while ((status[c] || status[8 + c]) && cycles < QUIET_TIMEOUT);
    if (status[c] || status[8 + c])
      fail($sformatf("channel %0d: STATUS %h still shows the rollback", c, status));
    if (held_empty) begin
      do begin
        reg_read(channel_reg(REG_HELD, c), held);
        cycles += 4;
      end while ((held != 0 || response_id.size() != 0) && cycles < QUIET_TIMEOUT);
      if (held != 0)
        fail($sformatf("channel %0d: HELD still reads %0d", c, held));
    end
    repeat (8)
      @(negedge clk_fab);
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  // RESTART of number to channel c at offset cycles after the request. An
  // OKAY write must roll the channel back exactly once and an ERROR write
  // not at all. VERIFIED must then read verified_expected.
  task automatic restart_trial(string label, int c, logic [15:0] number, int offset,
                               logic [15:0] verified_expected, output bit error);
    logic [31:0] rollbacks [N];
    logic [31:0] verified;
    int          fast_before;
    int          chk_before;
    logic [15:0] fast_restart_before;
    logic [15:0] chk_restart_before;
    int          errors_before;
    int          expected;
    string       response;

    trials++;
    errors_before       = errors;
    fast_before         = fast_rises[c];
    chk_before          = chk_rises[c];
    fast_restart_before = fast_restart[c*16 +: 16];
    chk_restart_before  = chk_restart[c*16 +: 16];

    stop_with_restart(c, number, offset, error);
    wait_quiet(c, 1'b1);

    for (int channel = 0; channel < N; channel++)
      reg_read(channel_reg(REG_ROLLBACKS, channel), rollbacks[channel]);
    reg_read(channel_reg(REG_VERIFIED, c), verified);

    response = error ? "ERROR" : "OKAY";
    $display("%0.3f ns trial %0d, %s: channel %0d RESTART %0d answered %s%s, ack %0d cycles after the request, ROLLBACKS %0d to %0d",
             $realtime, trials, label, c, number, response, walking ? " while the boundary walked" : "",
             ack_cycles, rollbacks_seen[c], rollbacks[c]);

    for (int channel = 0; channel < N; channel++) begin
      expected = channel == c && !error ? 1 : 0;
      if (rollbacks[channel] - rollbacks_seen[channel] != 32'(expected))
        fail($sformatf("channel %0d: ROLLBACKS rose by %0d (from %0d to %0d), expected %0d",
                       channel, rollbacks[channel] - rollbacks_seen[channel],
                       rollbacks_seen[channel], rollbacks[channel], expected));
      rollbacks_seen[channel] = rollbacks[channel];
    end

    if (!error)
      verified_expected = number - 16'd1;
    if (verified !== {16'd0, verified_expected})
      fail($sformatf("channel %0d: VERIFIED reads %0d, expected %0d", c, verified, verified_expected));

    expected = error ? 0 : 1;
    if (fast_rises[c] - fast_before != expected || chk_rises[c] - chk_before != expected)
      fail($sformatf("channel %0d: fast_rollback rose %0d times and chk_rollback %0d times, expected %0d",
                     c, fast_rises[c] - fast_before, chk_rises[c] - chk_before, expected));
    if (fast_rollback[c] !== 1'b0 || chk_rollback[c] !== 1'b0)
      fail($sformatf("channel %0d: fast_rollback %b chk_rollback %b after the rollback",
                     c, fast_rollback[c], chk_rollback[c]));

    if (error && (fast_restart[c*16 +: 16] !== fast_restart_before
                  || chk_restart[c*16 +: 16] !== chk_restart_before))
      fail($sformatf("channel %0d: restart outputs moved to %0d and %0d after an ERROR response",
                     c, fast_restart[c*16 +: 16], chk_restart[c*16 +: 16]));
    if (!error && (fast_restart[c*16 +: 16] !== number || chk_restart[c*16 +: 16] !== number))
      fail($sformatf("channel %0d: fast_restart %0d chk_restart %0d, expected %0d",
                     c, fast_restart[c*16 +: 16], chk_restart[c*16 +: 16], number));

    if (errors != errors_before)
      failed_trials.push_back(trials);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  logic [15:0] next_number [N];

  initial begin
    logic [31:0] data;
    bit          found;
    bit          error;
    logic [15:0] number;
    string       label;

    // reset
    #100;
    rst_fab_n = 1'b1;
    #7;
    rst_a_n = 1'b1;
    #5;
    rst_b_n = 1'b1;

    // rollback that follows reset
    for (int cycle = 0; cycle < QUIET_TIMEOUT && (fast_rollback !== '0 || chk_rollback !== '0); cycle++)
      @(negedge clk_fab);
    if (fast_rollback !== '0 || chk_rollback !== '0)
      fail($sformatf("fast_rollback %b chk_rollback %b after the reset rollback", fast_rollback, chk_rollback));
    for (int c = 0; c < N; c++) begin
      wait_quiet(c, 1'b0);
      reg_read(channel_reg(REG_ROLLBACKS, c), rollbacks_seen[c]);
      if (rollbacks_seen[c] != 0)
        fail($sformatf("channel %0d: ROLLBACKS reads %0d after reset", c, rollbacks_seen[c]));
      reg_read(channel_reg(REG_VERIFIED, c), data);
      if (data !== 32'h0000_FFFF)
        fail($sformatf("channel %0d: VERIFIED reads %h after reset", c, data));
      if (fast_restart[c*16 +: 16] !== 16'd0 || chk_restart[c*16 +: 16] !== 16'd0)
        fail($sformatf("channel %0d: restart outputs %0d and %0d after reset",
                       c, fast_restart[c*16 +: 16], chk_restart[c*16 +: 16]));
      next_number[c] = 16'd0;
    end

    // RESTART at each offset from the request, no traffic
    phase_name = "idle";
    for (int offset = 0; offset <= RESTART_LAST; offset++) begin
      int c;
      c      = offset % N;
      number = 16'(16 + offset);
      label  = $sformatf("idle, RESTART at +%0d", offset);
      @(negedge clk_fab);
      restart_trial(label, c, number, offset, next_number[c] - 16'd1, error);
      if (!error)
        next_number[c] = number;
    end

    // RESTART just after a match whose boundary is still walking
    phase_name = "held";
    for (int restart_offset = 0; restart_offset <= HELD_RESTART_LAST; restart_offset++) begin
      for (int offset = 0; offset <= VERDICT_LAST; offset++) begin
        int c;
        c      = HELD_CHANNEL;
        number = next_number[c];
        label  = $sformatf("%0d held writes, request at verdict +%0d, RESTART at +%0d",
                           HELD_WRITES, offset, restart_offset);
        fork
          fast_interval(c, number, HELD_WRITES);
          chk_interval(c, number, HELD_WRITES);
          wait_verdict(c, number, found);
        join
        repeat (offset)
          @(negedge clk_fab);
        restart_trial(label, c, number + 16'd1, restart_offset, number, error);
        next_number[c] = number + 16'd1;
      end
    end

    finish_bench();
  end

  task automatic finish_bench();
    string list;
    list = "";
    foreach (failed_trials[i])
      list = {list, i == 0 ? " (" : ", ", $sformatf("%0d", failed_trials[i])};
    if (list.len() > 0)
      list = {list, ")"};
    $display("%0d trials, %0d failed%s, %0d writes answered", trials, failed_trials.size(), list, writes_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %0d of %0d trials)", errors, failed_trials.size(), trials);
    $finish;
  endtask

  // watchdog
  initial begin
    #(WATCHDOG);
    fail("watchdog");
    finish_bench();
  end

endmodule
