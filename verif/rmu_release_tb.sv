// ============================================================================
// rmu_release_tb.sv
// Unit testbench of the release arbiter and AXI4 master
// ============================================================================

`timescale 1ns / 1ps

module rmu_release_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int     N            = 3;
  localparam int     PARTITION    = 170;
  localparam int     OUTSTANDING  = 32;
  localparam int     IN_FLIGHT    = 5;
  localparam int     QUEUE_DEPTH  = 4;
  localparam int     SLOTS        = 4096;
  localparam int     ERROR_DELAY  = 3;
  localparam int     BREADY_DELAY = 3;
  localparam int     STOP_CLOSE   = 5;
  localparam int     DRAIN_CYCLES = 20000;
  localparam int     MAX_REPORTED = 4;
  localparam longint WATCHDOG     = 400000;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst_n;
  logic               stopping      = 1'b0;
  logic [3:0]         awcache       = 4'h3;
  logic [N-1:0]       release_ready = '0;
  logic               release_valid;
  logic [2:0]         release_channel;
  logic [127:0]       read_data     = '0;

  logic               axi_awvalid;
  logic               axi_awready   = 1'b0;
  logic [3:0]         axi_awid;
  logic [31:0]        axi_awaddr;
  logic [3:0]         axi_awcache;
  logic [2:0]         axi_awprot;
  logic               axi_wvalid;
  logic               axi_wready    = 1'b0;
  logic [63:0]        axi_wdata;
  logic [7:0]         axi_wstrb;
  logic               axi_bvalid    = 1'b0;
  logic               axi_bready;
  logic [3:0]         axi_bid       = '0;
  logic [1:0]         axi_bresp     = '0;

  logic [N-1:0]       release_event;
  logic               axi_error_event;
  logic [3:0]         axi_error_id;
  logic               idle;

  rmu_release #(
    .NUM_CHANNELS (N)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .stopping        (stopping),
    .awcache         (awcache),
    .release_ready   (release_ready),
    .release_valid   (release_valid),
    .release_channel (release_channel),
    .read_data       (read_data),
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
    .idle            (idle)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  phase_name      = "reset";
  int     aw_stall        = 0;
  int     w_stall         = 0;
  bit     coupled         = 1'b0;
  int     b_min           = 1;
  int     b_max           = 1;
  int     error_permille  = 0;
  int     exokay_permille = 0;
  int     arrive_percent  = 100;
  int     block_permille  = 0;
  int     burst_permille  = 0;
  int     burst_min       = 0;
  int     burst_max       = 0;
  bit     scramble        = 1'b1;
  bit     generating      = 1'b1;
  bit     hold_release    = 1'b0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int     errors = 0;
  longint cycle  = 0;
  int     since_reset = 0;

  // Failures are counted by their message without its numbers, and only
  // the first few of each kind are reported
  int failures [string];

  function automatic bit is_number(string word);
    string digits;
    digits = "0123456789abcdefABCDEF,:()/-";
    for (int i = 0; i < word.len(); i++) begin
      bit found;
      found = 1'b0;
      for (int j = 0; j < digits.len(); j++)
        if (word[i] == digits[j])
          found = 1'b1;
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void fail(string message);
    string kind;
    string word;
    kind = "";
    word = "";
    for (int i = 0; i <= message.len(); i++) begin
      if (i == message.len() || message[i] == " ") begin
        if (word.len() > 0 && !is_number(word))
          kind = kind.len() > 0 ? {kind, " ", word} : word;
        word = "";
      end else begin
        word = {word, message.substr(i, i)};
      end
    end
    errors++;
    if (!failures.exists(kind))
      failures[kind] = 0;
    failures[kind]++;
    if (failures[kind] <= MAX_REPORTED)
      $error("cycle %0d %s: %s", cycle, phase_name, message);
  endfunction

  // hold buffer side
  logic [127:0] waiting     [N][256];
  int           wait_head   [N];
  int           wait_count  [N];
  int           issued      [N];
  int           block_left  [N];
  logic         read_valid_1 = 1'b0;
  logic         read_valid_2 = 1'b0;
  logic [127:0] read_entry_1 = '0;
  logic [127:0] read_entry_2 = '0;

  // writes by serial, selection order
  logic [127:0] entry_of    [SLOTS];
  int           channel_of  [SLOTS];
  logic [15:0]  cache_seen  [SLOTS];
  bit           aw_done     [SLOTS];
  bit           w_done      [SLOTS];
  longint       aw_cycle    [SLOTS];
  longint       w_cycle     [SLOTS];
  int           order       [N][64];
  int           order_head  [N];
  int           order_count [N];
  int           selections  = 0;
  int           presented   = 0;
  int           last_presented = -1;
  int           aw_current  = -1;
  int           w_current   = -1;
  bit           aw_pending  = 1'b0;
  bit           w_pending   = 1'b0;
  logic [45:0]  aw_seen;
  logic [71:0]  w_seen;
  int           in_flight   = 0;
  int           w_in_flight = 0;
  int           outstanding = 0;
  int           rr_wait     [N];
  int           selected    [N];
  int           events      [N];

  // write responses, in the order both handshakes completed
  logic [3:0]   b_id        [$];
  longint       b_due       [$];
  logic [1:0]   b_resp      [$];
  bit           b_stale     [$];
  int           b_shown     = -1;
  int           stale_left  = 0;
  logic [3:0]   err_id      [$];
  longint       err_cycle   [$];

  // output stalls
  int           burst_left  = 0;
  int           burst_kind  = 0;

  // bready and stop
  bit           bready_last   = 1'b0;
  int           stop_low      = 0;
  int           empty_stopped = 0;
  int           bready_lag    = 0;

  // totals and figures
  longint       aw_total      = 0;
  longint       b_total       = 0;
  longint       error_total   = 0;
  longint       stale_total   = 0;
  int           max_in_flight = 0;
  int           max_outstanding = 0;
  longint       queue_full_cycles = 0;
  longint       five_cycles   = 0;
  longint       limit_cycles  = 0;
  int           phase_max_in_flight;
  int           phase_max_outstanding;
  longint       phase_queue_full;
  longint       phase_five;
  longint       phase_start_cycle;
  longint       phase_start_aw;

  // ==========================================================================
  // Held writes
  // ==========================================================================

  function automatic logic [127:0] new_entry(int c);
    logic [127:0] entry;
    entry[31:0]    = {4'(c), 25'(issued[c]), 3'b000};
    entry[95:32]   = {$urandom, $urandom};
    entry[103:96]  = 8'($urandom);
    entry[107:104] = 4'($urandom);
    entry[111:108] = 4'd0;
    entry[127:112] = 16'(issued[c] / 5);
    issued[c]++;
    return entry;
  endfunction

  // The SRAM takes the registered address one edge after the selection and
  // gives data after the falling edge of the next cycle, which the release
  // registers at the end of that cycle. Outside that window the bench drives
  // noise instead of the SRAM's last word, so a late sample is seen.
  always @(negedge clk) begin
    if (read_valid_2)
      read_data <= read_entry_2;
    else if (scramble)
      read_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // ==========================================================================
  // Reset of the bench state
  // ==========================================================================

  function automatic void reset_model();
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
      fail($sformatf("in reset AWVALID %b WVALID %b BREADY %b", axi_awvalid, axi_wvalid, axi_bready));
    for (int c = 0; c < N; c++) begin
      wait_head[c]   = 0;
      wait_count[c]  = 0;
      order_head[c]  = 0;
      order_count[c] = 0;
      block_left[c] = 0;
      rr_wait[c]    = 0;
      selected[c]   = 0;
      events[c]     = 0;
    end
    read_valid_1   <= 1'b0;
    read_valid_2   <= 1'b0;
    release_ready  <= '0;
    axi_awready    <= 1'b0;
    axi_wready     <= 1'b0;
    axi_bvalid     <= 1'b0;
    last_presented = selections - 1;
    aw_current     = -1;
    w_current      = -1;
    aw_pending     = 1'b0;
    w_pending      = 1'b0;
    in_flight      = 0;
    w_in_flight    = 0;
    outstanding    = 0;
    b_shown        = -1;
    burst_left     = 0;
    since_reset    = 0;
    empty_stopped  = 0;
    err_id.delete();
    err_cycle.delete();
    for (int i = 0; i < b_stale.size(); i++)
      b_stale[i] = 1'b1;
    stale_left = b_stale.size();
  endfunction

  // ==========================================================================
  // Selection
  // ==========================================================================

  function automatic void select_step();
    int c;
    int s;

    if ($isunknown(release_valid)) begin
      fail("release_valid unknown");
      return;
    end
    read_valid_2 <= read_valid_1;
    read_entry_2 <= read_entry_1;
    read_valid_1 <= 1'b0;

    if (release_valid) begin
      c = int'(release_channel);
      if (c >= N) begin
        fail($sformatf("channel %0d selected", c));
        return;
      end
      if (!release_ready[c] || wait_count[c] == 0)
        fail($sformatf("channel %0d selected without release_ready", c));
      if (stopping)
        fail($sformatf("channel %0d selected while stopping", c));
      if (in_flight + 1 > IN_FLIGHT)
        fail($sformatf("%0d writes selected and not accepted on AW", in_flight + 1));
      if (wait_count[c] == 0)
        return;

      s = selections++;
      entry_of[s % SLOTS]   = waiting[c][wait_head[c]];
      wait_head[c]          = (wait_head[c] + 1) % 256;
      wait_count[c]--;
      channel_of[s % SLOTS] = c;
      cache_seen[s % SLOTS] = '0;
      aw_done[s % SLOTS]    = 1'b0;
      w_done[s % SLOTS]     = 1'b0;
      if (order_count[c] == 64)
        fail($sformatf("channel %0d: 64 writes selected and not accepted", c));
      else begin
        order[c][(order_head[c] + order_count[c]) % 64] = s;
        order_count[c]++;
      end
      read_valid_1 <= 1'b1;
      read_entry_1 <= entry_of[s % SLOTS];
      selected[c]++;
    end

    // round robin: a ready channel waits for at most N - 1 others
    for (int k = 0; k < N; k++) begin
      if (!release_ready[k] || (release_valid && int'(release_channel) == k)) begin
        rr_wait[k] = 0;
      end else if (release_valid) begin
        rr_wait[k]++;
        if (rr_wait[k] == N)
          fail($sformatf("channel %0d ready and passed over %0d times", k, N));
      end
    end
  endfunction

  // ==========================================================================
  // AW and W
  // ==========================================================================

  function automatic void check_aw(int s);
    logic [127:0] entry;
    entry = entry_of[s % SLOTS];
    if (axi_awid !== 4'(channel_of[s % SLOTS]) || axi_awaddr !== entry[31:0] ||
        axi_awprot !== entry[107:105])
      fail($sformatf("write %0d AWID %0d AWADDR %h AWPROT %0d, expected %0d %h %0d",
                     s, axi_awid, axi_awaddr, axi_awprot, channel_of[s % SLOTS],
                     entry[31:0], entry[107:105]));
    if ($isunknown(axi_awcache) || !cache_seen[s % SLOTS][axi_awcache])
      fail($sformatf("write %0d AWCACHE %h never set between its selection and AW (seen %h)",
                     s, axi_awcache, cache_seen[s % SLOTS]));
  endfunction

  function automatic void check_w(int s);
    logic [127:0] entry;
    entry = entry_of[s % SLOTS];
    if (axi_wdata !== entry[95:32] || axi_wstrb !== entry[103:96])
      fail($sformatf("write %0d WDATA %h WSTRB %h, expected %h %h",
                     s, axi_wdata, axi_wstrb, entry[95:32], entry[103:96]));
  endfunction

  function automatic void schedule_b(int s);
    longint done;
    int     roll;
    logic [1:0] resp;
    done = aw_cycle[s % SLOTS] > w_cycle[s % SLOTS] ? aw_cycle[s % SLOTS] : w_cycle[s % SLOTS];
    roll = $urandom_range(999);
    if (roll < error_permille)
      resp = roll % 3 == 0 ? 2'b11 : 2'b10;
    else if (roll < error_permille + exokay_permille)
      resp = 2'b01;
    else
      resp = 2'b00;
    b_id.push_back(4'(channel_of[s % SLOTS]));
    b_due.push_back(done + longint'($urandom_range(b_max, b_min)));
    b_resp.push_back(resp);
    b_stale.push_back(1'b0);
  endfunction

  function automatic void output_step();
    bit new_aw;
    bit new_w;
    int c;
    int taken;

    if ($isunknown(axi_awvalid) || $isunknown(axi_wvalid)) begin
      fail($sformatf("AWVALID %b WVALID %b", axi_awvalid, axi_wvalid));
      return;
    end

    // presentation
    new_aw = axi_awvalid && !aw_pending;
    new_w  = axi_wvalid && !w_pending;
    if (!axi_awvalid && aw_pending)
      fail("AWVALID fell before its handshake");
    if (!axi_wvalid && w_pending)
      fail("WVALID fell before its handshake");
    if (aw_pending && axi_awvalid && aw_seen !== {axi_awid, axi_awaddr, axi_awprot, axi_awcache})
      fail("AW changed before its handshake");
    if (w_pending && axi_wvalid && w_seen !== {axi_wstrb, axi_wdata})
      fail("W changed before its handshake");
    if (new_aw != new_w && (new_aw || new_w))
      fail($sformatf("AW and W of one write not presented together (AW %b W %b)", new_aw, new_w));
    if (new_w && !new_aw)
      w_current = -1;

    if (new_aw) begin
      c = int'(axi_awid);
      aw_current = -1;
      if (c >= N || order_count[c] == 0) begin
        fail($sformatf("AW %h with ID %0d and no selected write", axi_awaddr, axi_awid));
      end else begin
        aw_current = order[c][order_head[c]];
        check_aw(aw_current);
        if (aw_current != last_presented + 1)
          fail($sformatf("write %0d presented after write %0d", aw_current, last_presented));
        last_presented = aw_current;
        presented++;
      end
      w_current = new_w ? aw_current : -1;
    end
    if (new_w && w_current >= 0)
      check_w(w_current);

    aw_pending = axi_awvalid;
    w_pending  = axi_wvalid;
    aw_seen    = {axi_awid, axi_awaddr, axi_awprot, axi_awcache};
    w_seen     = {axi_wstrb, axi_wdata};

    // outstanding as seen at the ports, counting a write that waits on AW
    taken = outstanding + (axi_awvalid ? 1 : 0);
    if (taken > OUTSTANDING)
      fail($sformatf("%0d writes taken and without a B response", taken));
    if (taken > max_outstanding)
      max_outstanding = taken;
    if (taken > phase_max_outstanding)
      phase_max_outstanding = taken;
    if (taken >= OUTSTANDING)
      limit_cycles++;

    // handshakes
    if (axi_awvalid && axi_awready) begin
      aw_pending = 1'b0;
      aw_total++;
      outstanding++;
      in_flight--;
      if (aw_current >= 0) begin
        c = channel_of[aw_current % SLOTS];
        if (order_count[c] > 0 && order[c][order_head[c]] == aw_current) begin
          order_head[c] = (order_head[c] + 1) % 64;
          order_count[c]--;
        end
        aw_done[aw_current % SLOTS]  = 1'b1;
        aw_cycle[aw_current % SLOTS] = cycle;
        if (w_done[aw_current % SLOTS])
          schedule_b(aw_current);
      end
    end
    if (axi_wvalid && axi_wready) begin
      w_pending = 1'b0;
      w_in_flight--;
      if (w_current >= 0) begin
        w_done[w_current % SLOTS]  = 1'b1;
        w_cycle[w_current % SLOTS] = cycle;
        if (aw_done[w_current % SLOTS])
          schedule_b(w_current);
      end
    end
  endfunction

  // ==========================================================================
  // Write responses
  // ==========================================================================

  function automatic void response_step();
    int     pick;
    longint due;
    bit     older;

    if ($isunknown(axi_bready)) begin
      fail("BREADY unknown");
      return;
    end

    if (axi_bvalid && axi_bready && b_shown >= 0) begin
      b_total++;
      if (b_stale[b_shown]) begin
        stale_left--;
        stale_total++;
      end else begin
        outstanding--;
        if (b_resp[b_shown][1]) begin
          err_id.push_back(b_id[b_shown]);
          err_cycle.push_back(cycle);
          error_total++;
        end
      end
      b_id.delete(b_shown);
      b_due.delete(b_shown);
      b_resp.delete(b_shown);
      b_stale.delete(b_shown);
      b_shown = -1;
      axi_bvalid <= 1'b0;
    end

    // responses of one ID stay in order, and other IDs may pass them
    if (b_shown < 0) begin
      pick = -1;
      due  = 0;
      for (int i = 0; i < b_due.size(); i++) begin
        older = 1'b0;
        for (int j = 0; j < i; j++)
          if (b_id[j] == b_id[i])
            older = 1'b1;
        if (!older && b_due[i] <= cycle + 1 && (pick < 0 || b_due[i] < due)) begin
          pick = i;
          due  = b_due[i];
        end
      end
      b_shown = pick;
      if (pick >= 0) begin
        axi_bvalid <= 1'b1;
        axi_bid    <= b_id[pick];
        axi_bresp  <= b_resp[pick];
      end else begin
        axi_bvalid <= 1'b0;
        axi_bid    <= 4'($urandom);
        axi_bresp  <= 2'($urandom);
      end
    end
  endfunction

  function automatic void error_step();
    if ($isunknown(axi_error_event)) begin
      fail("axi_error_event unknown");
      return;
    end
    if (axi_error_event) begin
      if (err_id.size() == 0) begin
        fail($sformatf("axi_error_event ID %0d without an error response", axi_error_id));
      end else begin
        if (axi_error_id !== err_id[0])
          fail($sformatf("axi_error_event ID %0d, expected %0d", axi_error_id, err_id[0]));
        void'(err_id.pop_front());
        void'(err_cycle.pop_front());
      end
    end
    if (err_cycle.size() > 0 && cycle - err_cycle[0] > ERROR_DELAY) begin
      fail($sformatf("no axi_error_event for the error response of ID %0d", err_id[0]));
      void'(err_id.pop_front());
      void'(err_cycle.pop_front());
    end
  endfunction

  // ==========================================================================
  // Stop, bready and idle
  // ==========================================================================

  function automatic void stop_step(bit empty);
    if (since_reset < 2) begin
      bready_last = axi_bready;
      return;
    end

    if (idle !== 1'b0 && idle !== 1'b1)
      fail("idle unknown");
    else if (idle && !empty)
      fail($sformatf("idle with %0d writes selected and not accepted", in_flight));

    stop_low      = stopping ? 0 : stop_low + 1;
    empty_stopped = (stopping && empty) ? empty_stopped + 1 : 0;

    if (bready_last && !axi_bready && !(stopping && empty))
      fail($sformatf("BREADY fell with stopping %b and %0d writes on AW or W", stopping, in_flight));
    if (!axi_bready && !stopping && stop_low > 2)
      fail("BREADY low outside a stop");
    if (!axi_bready && (axi_awvalid || axi_wvalid))
      fail("BREADY low while AW or W is valid");
    if (axi_bready && empty_stopped > BREADY_DELAY)
      fail($sformatf("BREADY high %0d cycles after a stop emptied AW and W", empty_stopped));
    if (!idle && empty_stopped > BREADY_DELAY)
      fail($sformatf("not idle %0d cycles after a stop emptied AW and W", empty_stopped));
    if (bready_last && !axi_bready && empty_stopped > bready_lag)
      bready_lag = empty_stopped;
    bready_last = axi_bready;
  endfunction

  // ==========================================================================
  // Inputs for the next cycle
  // ==========================================================================

  function automatic void drive_step();
    logic [N-1:0] ready;
    bit           aw_ready;
    bit           w_ready;

    for (int c = 0; c < N; c++) begin
      if (generating && wait_count[c] < PARTITION && $urandom_range(99) < arrive_percent) begin
        waiting[c][(wait_head[c] + wait_count[c]) % 256] = new_entry(c);
        wait_count[c]++;
      end
      if (block_left[c] > 0)
        block_left[c]--;
      else if ($urandom_range(999) < block_permille)
        block_left[c] = $urandom_range(40, 1);
      ready[c] = wait_count[c] > 0 && block_left[c] == 0 && !hold_release;
    end
    release_ready <= ready;

    aw_ready = $urandom_range(99) >= aw_stall;
    w_ready  = coupled ? aw_ready : $urandom_range(99) >= w_stall;
    if (burst_left > 0) begin
      burst_left--;
      if (burst_kind != 1)
        aw_ready = 1'b0;
      if (burst_kind != 0)
        w_ready = 1'b0;
    end else if ($urandom_range(999) < burst_permille) begin
      burst_left = $urandom_range(burst_max, burst_min);
      burst_kind = $urandom_range(2);
    end
    axi_awready <= aw_ready;
    axi_wready  <= w_ready;
  endfunction

  // ==========================================================================
  // Clock step
  // ==========================================================================

  always @(posedge clk) begin
    bit empty;
    int in_flight_now;

    if (!rst_n) begin
      reset_model();
    end else begin
      since_reset++;
      empty = in_flight == 0 && w_in_flight == 0 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0;
      in_flight_now = in_flight + (release_valid === 1'b1 ? 1 : 0);
      if (in_flight_now > max_in_flight)
        max_in_flight = in_flight_now;
      if (in_flight_now > phase_max_in_flight)
        phase_max_in_flight = in_flight_now;
      if (in_flight_now == IN_FLIGHT) begin
        five_cycles++;
        phase_five++;
      end
      if (in_flight == QUEUE_DEPTH && axi_awvalid === 1'b0 && axi_wvalid === 1'b0) begin
        queue_full_cycles++;
        phase_queue_full++;
      end

      select_step();
      if (release_valid === 1'b1) begin
        in_flight++;
        w_in_flight++;
      end
      for (int s = last_presented + 1; s < selections; s++)
        cache_seen[s % SLOTS][awcache] = 1'b1;
      output_step();
      response_step();
      error_step();
      stop_step(empty);

      for (int c = 0; c < N; c++) begin
        if (release_event[c] === 1'b1)
          events[c]++;
        else if (release_event[c] !== 1'b0)
          fail($sformatf("release_event[%0d] unknown", c));
        if (events[c] > selected[c])
          fail($sformatf("channel %0d: %0d release events for %0d selected writes",
                         c, events[c], selected[c]));
      end

      drive_step();
    end
    cycle++;
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic settings(string name, int aw_percent, int w_percent, int latency_min, int latency_max);
    phase_name      = name;
    aw_stall        = aw_percent;
    w_stall         = w_percent;
    coupled         = 1'b0;
    b_min           = latency_min;
    b_max           = latency_max;
    error_permille  = 0;
    exokay_permille = 0;
    arrive_percent  = 100;
    block_permille  = 0;
    burst_permille  = 0;
    generating      = 1'b1;
    hold_release    = 1'b0;
    phase_max_in_flight   = 0;
    phase_max_outstanding = 0;
    phase_queue_full      = 0;
    phase_five            = 0;
    phase_start_cycle     = cycle;
    phase_start_aw        = aw_total;
  endtask

  function automatic int rate_permille(longint since_cycle, longint since_aw);
    return int'((aw_total - since_aw) * 1000 / (cycle - since_cycle));
  endfunction

  // Occasional changes of CTRL.AWCACHE and stops while writes flow. A stop
  // is held until the block has been empty for a while, as the stop logic
  // drops stopping only after the gate has closed and opened again.
  task automatic run(int cycles, int cache_period, int stop_period);
    int next_stop;
    int stop_cycles;
    next_stop   = stop_period > 0 ? $urandom_range(stop_period, stop_period / 2) : 0;
    stop_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (cache_period > 0 && $urandom_range(cache_period - 1) == 0)
        awcache = 4'($urandom);
      if (stop_period > 0) begin
        if (stopping) begin
          if (stop_cycles > 0)
            stop_cycles--;
          else if (empty_stopped > STOP_CLOSE)
            stopping = 1'b0;
        end else if (--next_stop == 0) begin
          stopping    = 1'b1;
          stop_cycles = $urandom_range(150, 20);
          next_stop   = $urandom_range(stop_period, stop_period / 2);
        end
      end
    end
    stopping = 1'b0;
  endtask

  function automatic string padded(string text);
    string result;
    result = text;
    while (result.len() < 16)
      result = {result, " "};
    return result;
  endfunction

  function automatic int held();
    int total;
    total = 0;
    for (int c = 0; c < N; c++)
      total += wait_count[c];
    return total;
  endfunction

  task automatic drain();
    int count;
    @(negedge clk);
    generating     = 1'b0;
    burst_permille = 0;
    stopping       = 1'b0;
    count          = 0;
    while (count < DRAIN_CYCLES && (held() > 0 || in_flight > 0 || w_in_flight > 0 ||
                                    b_due.size() > 0 || burst_left > 0)) begin
      @(negedge clk);
      count++;
    end
    if (count == DRAIN_CYCLES)
      fail($sformatf("not drained after %0d cycles: %0d selected and not accepted, %0d responses due",
                     DRAIN_CYCLES, in_flight, b_due.size()));
    repeat (8) @(negedge clk);
    for (int c = 0; c < N; c++)
      if (events[c] != selected[c])
        fail($sformatf("channel %0d: %0d release events for %0d released writes",
                       c, events[c], selected[c]));
    if (err_id.size() > 0)
      fail($sformatf("%0d error responses without axi_error_event", err_id.size()));
    $display("%s %7d cycles %6d writes %4d/1000 per cycle, in flight max %0d, outstanding max %0d, queue full %0d cycles, five in flight %0d cycles",
             padded(phase_name), cycle - phase_start_cycle, aw_total - phase_start_aw,
             rate_permille(phase_start_cycle, phase_start_aw), phase_max_in_flight,
             phase_max_outstanding, phase_queue_full, phase_five);
  endtask

  // Full rate at a fixed B latency, counted over a window after the start
  task automatic rate_phase(string name, int latency, int floor_permille);
    longint start_cycle;
    longint start_aw;
    int     rate;
    settings(name, 0, 0, latency, latency);
    run(300, 0, 0);
    start_cycle = cycle;
    start_aw    = aw_total;
    run(3000, 0, 0);
    rate = rate_permille(start_cycle, start_aw);
    $display("%s B latency %0d: %0d writes in %0d cycles, %0d/1000 per cycle",
             padded(name), latency, aw_total - start_aw, cycle - start_cycle, rate);
    if (rate < floor_permille)
      fail($sformatf("%0d/1000 writes per cycle at B latency %0d, expected at least %0d",
                     rate, latency, floor_permille));
    drain();
  endtask

  task automatic reset_fabric(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    rst_n = 1'b0;
    for (int c = 0; c < N; c++)
      issued[c] = 0;
    reset_fabric(4);
    repeat (4) @(negedge clk);

    // full rate while the 32 slots last
    rate_phase("rate_b4", 4, 995);
    rate_phase("rate_b29", 29, 995);
    rate_phase("rate_b30", 30, 32 * 1000 / 36);

    // long B latency, takes wait on the slots with AW and W ready
    rate_phase("limit_b100", 100, 32 * 1000 / 106);
    if (phase_max_outstanding != OUTSTANDING || phase_queue_full == 0)
      fail($sformatf("B latency 100 reached %0d outstanding and %0d full-queue cycles",
                     phase_max_outstanding, phase_queue_full));

    settings("limit_b40_60", 0, 0, 40, 60);
    error_permille  = 60;
    exokay_permille = 60;
    run(4000, 400, 0);
    drain();
    if (phase_max_outstanding != OUTSTANDING || phase_queue_full == 0)
      fail($sformatf("B latency 40 to 60 reached %0d outstanding and %0d full-queue cycles",
                     phase_max_outstanding, phase_queue_full));

    // random stalls at each rate
    settings("stall_20", 20, 20, 1, 100);
    error_permille = 40;
    run(4000, 300, 0);
    drain();

    settings("stall_50", 50, 50, 40, 60);
    error_permille  = 40;
    exokay_permille = 40;
    block_permille  = 20;
    run(4000, 300, 0);
    drain();

    settings("stall_80", 80, 80, 1, 100);
    error_permille = 100;
    arrive_percent = 30;
    run(5000, 300, 0);
    drain();

    settings("stall_80_tied", 80, 80, 1, 20);
    coupled = 1'b1;
    run(3000, 0, 0);
    drain();

    // long AW or W stalls
    settings("long_stalls", 10, 10, 40, 60);
    burst_permille = 8;
    burst_min      = 40;
    burst_max      = 400;
    error_permille = 30;
    run(12000, 500, 0);
    drain();
    if (phase_five == 0)
      fail("long stalls never held five writes selected and not accepted");

    settings("long_stalls_b100", 0, 0, 100, 100);
    burst_permille = 6;
    burst_min      = 40;
    burst_max      = 300;
    run(8000, 0, 0);
    drain();

    // sparse writes from some channels, ready dropping as on a failed flag
    settings("sparse", 20, 50, 1, 60);
    arrive_percent = 5;
    block_permille = 50;
    error_permille = 200;
    run(6000, 200, 0);
    drain();

    // clock stop requests while writes flow
    settings("stop", 20, 20, 20, 60);
    error_permille = 30;
    run(8000, 0, 400);
    drain();

    settings("stop_b100", 0, 0, 100, 100);
    burst_permille = 4;
    burst_min      = 50;
    burst_max      = 200;
    run(8000, 0, 300);
    drain();

    // reset with writes queued and outstanding, their responses arrive late
    settings("reset", 0, 0, 100, 100);
    error_permille = 300;
    run(1500, 0, 0);
    reset_fabric(3);
    hold_release = 1'b1;
    while (stale_left > 0)
      @(negedge clk);
    hold_release = 1'b0;
    run(3000, 0, 0);
    drain();
    if (phase_max_outstanding != OUTSTANDING)
      fail($sformatf("after the reset %0d writes outstanding at most", phase_max_outstanding));

    $display("total %0d cycles, %0d writes, %0d responses, %0d error responses, %0d responses after a reset",
             cycle, aw_total, b_total, error_total, stale_total);
    $display("in flight max %0d (%0d cycles at five), outstanding max %0d (%0d cycles at the limit), queue full %0d cycles, BREADY fell %0d cycles after a stop emptied AW and W",
             max_in_flight, five_cycles, max_outstanding, limit_cycles, queue_full_cycles, bready_lag);
    finish_bench();
  end

  task automatic finish_bench();
    foreach (failures[kind])
      $display("%8d x %s", failures[kind], kind);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG));
    finish_bench();
  end

endmodule
