// ============================================================================
// rmu_release_order_tb.sv
// Release order of held writes across channels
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

module rmu_release_order_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int      N               = `RMU_CHANNELS;
  localparam int      WRITES          = 12;
  localparam int      SELECTED_LIMIT  = 5;
  localparam int      SETTLE_CYCLES   = 16;
  localparam int      VERDICT_TIMEOUT = 2000;
  localparam int      RELEASE_TIMEOUT = 2000;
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

  logic              rst_fab_n = 1'b0;
  logic              rst_a_n   = 1'b0;
  logic              rst_b_n   = 1'b0;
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
  logic              axi_ready  = 1'b0;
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
    .axi_awready          (axi_ready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awcache          (axi_awcache),
    .axi_awprot           (axi_awprot),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_ready),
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

  function automatic void fail(string message);
    errors++;
    if (first_error.len() == 0)
      first_error = $sformatf("%0.3f ns %s: %s", $realtime, phase_name, message);
    $error("%0.3f ns %s: %s", $realtime, phase_name, message);
  endfunction

  // ==========================================================================
  // Held writes
  // ==========================================================================

  function automatic logic [107:0] held_store(int c, logic [15:0] number, int index);
    logic [31:0] address;
    logic [63:0] data;
    address = 32'h4000_0000 | (32'(c) << 20) | (32'(number[7:0]) << 12) | (32'(index) << 3);
    data    = {16'(number), 16'(index), 16'h3CA5, 16'(c)};
    return {address, data, 8'hFF, 4'b0001};
  endfunction

  // Writes each channel owes in the round, and those it has made
  logic [15:0] owed_number [N];
  int          owed        [N];
  int          made        [N];

  // ==========================================================================
  // AXI4 write slave
  // ==========================================================================

  // AWREADY and WREADY are one signal, driven from gate_open at falling
  // edges. The response follows the handshake by one cycle.
  bit         gate_open   = 1'b0;
  logic [3:0] response_id [$];
  bit         aw_taken    = 1'b0;
  logic [3:0] aw_taken_id = '0;
  bit         b_taken     = 1'b0;
  int         writes_done = 0;
  int         release_channel [$];

  always @(negedge clk_fab) begin
    if (b_taken) begin
      void'(response_id.pop_front());
      writes_done++;
    end
    if (aw_taken)
      response_id.push_back(aw_taken_id);

    axi_bvalid = response_id.size() > 0;
    axi_bid    = axi_bvalid ? response_id[0] : 4'd0;
    axi_ready  = gate_open;

    aw_taken    = axi_awvalid === 1'b1 && axi_ready === 1'b1;
    aw_taken_id = axi_awid;
    b_taken     = axi_bvalid && axi_bready === 1'b1;

    if (aw_taken)
      take_write();
  end

  // Every write must be the next one its channel owes
  function automatic void take_write();
    int           c;
    logic [107:0] store;
    c = int'(axi_awid);
    if (axi_wvalid !== 1'b1)
      fail($sformatf("AW of channel %0d without W", c));
    if (c >= N || made[c] >= owed[c]) begin
      fail($sformatf("write to %h with AWID %0d, which owes none", axi_awaddr, axi_awid));
      return;
    end
    store = held_store(c, owed_number[c], made[c]);
    made[c]++;
    if (axi_awaddr !== store[107:76] || axi_wdata !== store[75:12] || axi_wstrb !== store[11:4])
      fail($sformatf("channel %0d: write %h %h %h, expected %h %h %h", c, axi_awaddr, axi_wdata,
                     axi_wstrb, store[107:76], store[75:12], store[11:4]));
    release_channel.push_back(c);
  endfunction

  // ==========================================================================
  // Intake drivers
  // ==========================================================================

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

  // Verdicts of every channel, watched from the start
  bit [N-1:0] verdict_seen = '0;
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

  // ==========================================================================
  // Round
  // ==========================================================================

  logic [15:0] next_number [N];
  int          drivers_done;

  // Channel c sends writes[c] held writes in one interval while AW and W are
  // stalled. Once every channel has matched, the stall ends, and the writes
  // must leave by round robin. The first SELECTED_LIMIT may have been chosen
  // before every channel matched, so the rule starts after them.
  task automatic release_round(string label, int writes [N]);
    int remaining [N];
    int total = 0;
    int cycles;
    int next;

    phase_name = label;
    gate_open  = 1'b0;
    release_channel.delete();
    for (int c = 0; c < N; c++) begin
      owed_number[c]    = next_number[c];
      owed[c]           = writes[c];
      made[c]           = 0;
      verdict_wanted[c] = next_number[c];
      remaining[c]      = writes[c];
      total            += writes[c];
    end
    verdict_seen = '0;
    drivers_done = 0;

    for (int c = 0; c < N; c++) begin
      automatic int channel = c;
      fork
        begin
          fast_interval(channel, next_number[channel], writes[channel]);
          drivers_done++;
        end
        begin
          chk_interval(channel, next_number[channel], writes[channel]);
          drivers_done++;
        end
      join_none
    end
    wait (drivers_done == 2 * N);

    cycles = 0;
    while (verdict_seen !== '1 && cycles < VERDICT_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (verdict_seen !== '1)
      fail($sformatf("verdicts seen for channels %b within %0d cycles", verdict_seen, VERDICT_TIMEOUT));
    repeat (SETTLE_CYCLES)
      @(negedge clk_fab);

    @(posedge clk_fab);
    gate_open = 1'b1;
    cycles = 0;
    while ((release_channel.size() < total || response_id.size() != 0) && cycles < RELEASE_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (release_channel.size() != total)
      fail($sformatf("%0d of %0d writes released within %0d cycles", release_channel.size(), total,
                     RELEASE_TIMEOUT));

    // Each grant must pass to the next channel up that still owes a write
    foreach (release_channel[k]) begin
      if (k >= SELECTED_LIMIT) begin
        next = release_channel[k - 1];
        do
          next = (next + 1) % N;
        while (remaining[next] == 0);
        if (release_channel[k] != next)
          fail($sformatf("write %0d went to channel %0d after channel %0d, while channel %0d still owed %0d",
                         k, release_channel[k], release_channel[k - 1], next, remaining[next]));
      end
      remaining[release_channel[k]]--;
    end

    $display("%0.3f ns %s: %0d writes released, order %s", $realtime, phase_name, total,
             order_text());
    for (int c = 0; c < N; c++)
      next_number[c]++;
  endtask

  function automatic string order_text();
    string text = "";
    foreach (release_channel[k])
      text = {text, $sformatf("%0d", release_channel[k])};
    return text;
  endfunction

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    int writes [N];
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
    if (fast_rollback !== '0 || chk_rollback !== '0)
      fail($sformatf("fast_rollback %b chk_rollback %b after the reset rollback", fast_rollback, chk_rollback));
    for (int c = 0; c < N; c++)
      next_number[c] = 16'd0;

    // equal counts, then counts that run out one channel at a time
    for (int c = 0; c < N; c++)
      writes[c] = WRITES;
    release_round("equal counts", writes);
    for (int c = 0; c < N; c++)
      writes[c] = WRITES - 4 + 3 * c;
    release_round("rising counts", writes);
    for (int c = 0; c < N; c++)
      writes[c] = WRITES + 2 - 3 * c;
    release_round("falling counts", writes);

    finish_bench();
  end

  task automatic finish_bench();
    $display("%0d writes answered", writes_done);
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
