// ============================================================================
// rmu_release.sv
// Release arbiter and AXI4 write master
// ============================================================================

module rmu_release #(
  parameter int unsigned NUM_CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     stopping,
  input  logic [3:0]               awcache,

  // Hold buffer read
  input  logic [NUM_CHANNELS-1:0]  release_ready,
  output logic                     release_valid,
  output logic [2:0]               release_channel,
  input  logic [127:0]             read_data,

  // AXI4 write master
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [3:0]               axi_awid,
  output logic [31:0]              axi_awaddr,
  output logic [3:0]               axi_awcache,
  output logic [2:0]               axi_awprot,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [63:0]              axi_wdata,
  output logic [7:0]               axi_wstrb,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [3:0]               axi_bid,
  input  logic [1:0]               axi_bresp,

  // Events
  output logic [NUM_CHANNELS-1:0]  release_event,
  output logic                     axi_error_event,
  output logic [3:0]               axi_error_id,

  output logic                     idle
);

  localparam int unsigned N           = NUM_CHANNELS;
  localparam int unsigned QUEUE_DEPTH = 4;
  localparam int unsigned OUTSTANDING = 32;

  typedef struct packed {
    logic [2:0]  channel;
    logic [2:0]  prot;
    logic [7:0]  strb;
    logic [63:0] data;
    logic [31:0] addr;
  } write_t;

  // ==========================================================================
  // Release arbiter
  // ==========================================================================

  // pending counts writes selected and not yet taken. Together with the skid
  // it is kept at or below the queue depth, so a stalled output never loses
  // one and no more writes are out of the partition than before the skid.
  logic [2:0]   pending_q;
  logic [1:0]   skid_count_q;
  logic [N-1:0] request;
  logic [N-1:0] above_q;
  logic [N-1:0] grant;
  logic [N-1:0] grant_above;

  assign request = release_ready & {N{~stopping && (pending_q + 3'(skid_count_q)) < 3'(QUEUE_DEPTH)}};

  always_comb begin
    logic [N-1:0] masked;
    logic         found;
    logic         above;
    masked = request & above_q;
    grant  = '0;
    found  = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (masked[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
    for (int i = 0; i < N; i++) begin
      if (request[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
    above = 1'b0;
    for (int i = 0; i < N; i++) begin
      grant_above[i] = above;
      above          = above | grant[i];
    end
    release_channel = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        release_channel = 3'(i);
      end
    end
  end

  assign release_valid = |request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (|request) begin
      above_q <= grant_above;
    end
  end

  // ==========================================================================
  // Hold read pipeline
  // ==========================================================================

  // The hold block registers the read address of a selected write, so the
  // SRAM reads it one cycle after the selection.
  logic        read_valid_q;
  logic [2:0]  read_channel_q;
  logic        fetch_valid_q;
  logic [2:0]  fetch_channel_q;
  logic        data_valid_q;
  logic [2:0]  data_channel_q;
  logic [106:0] data_q;
  logic [20:0]  entry_unused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      fetch_valid_q <= 1'b0;
      data_valid_q  <= 1'b0;
    end else begin
      read_valid_q  <= release_valid;
      fetch_valid_q <= read_valid_q;
      data_valid_q  <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_channel_q  <= release_channel;
    fetch_channel_q <= read_channel_q;
    data_channel_q  <= fetch_channel_q;
  end

  // SRAM read data lands late in the cycle, so it is registered raw
  always_ff @(posedge clk) begin
    data_q <= {read_data[107:105], read_data[103:0]};
  end

  // Interval number and the external-store bit are not needed on AXI
  assign entry_unused = {read_data[127:108], read_data[104]};

  write_t data_write;

  always_comb begin
    data_write.channel = data_channel_q;
    data_write.prot    = data_q[106:104];
    data_write.strb    = data_q[103:96];
    data_write.data    = data_q[95:32];
    data_write.addr    = data_q[31:0];
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // Every write read from the hold buffer is pushed, also one that goes
  // straight on. The take is seen a cycle later through taken_q, which pops
  // the entry and counts the write as outstanding.
  write_t     queue_q [QUEUE_DEPTH];
  logic [1:0] queue_head_q;
  logic [1:0] queue_tail_q;
  logic [2:0] queue_count_q;
  logic       taken_q;
  logic [5:0] outstanding_q;
  logic       awvalid_q;
  logic       wvalid_q;

  logic [1:0] queue_front;
  logic       queue_waiting;
  logic       room;
  logic       have_next;
  logic       take;
  write_t     next_write;

  assign queue_front   = queue_head_q + 2'(taken_q);
  assign queue_waiting = queue_count_q != 3'(taken_q);

  // The write taken at the last edge is not yet in outstanding_q
  assign room = taken_q ? (outstanding_q < 6'(OUTSTANDING - 1)) : (outstanding_q < 6'(OUTSTANDING));

  // A write is taken only while the skid has room, which is known from
  // registers, so AWREADY and WREADY stay out of the queue and arbiter.
  assign have_next  = (queue_waiting | data_valid_q) & room;
  assign take       = have_next & (skid_count_q != 2'd2);
  assign next_write = queue_waiting ? queue_q[queue_front] : data_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
      pending_q     <= '0;
    end else begin
      if (data_valid_q) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      queue_head_q  <= queue_front;
      queue_count_q <= queue_count_q + {2'd0, data_valid_q} - {2'd0, taken_q};
      pending_q     <= pending_q + {2'd0, release_valid} - {2'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid_q) begin
      queue_q[queue_tail_q] <= data_write;
    end
  end

  // ==========================================================================
  // Output skid
  // ==========================================================================

  // AW and W of one write leave together. A taken write goes straight to
  // the output registers when they are free and the skid is empty, and
  // otherwise waits in the two-entry skid.
  write_t     skid_q [2];
  logic       skid_head_q;
  logic       skid_tail_q;
  logic       skid_valid;
  logic       output_free;
  logic       output_load;
  logic       skid_push;
  logic       skid_pop;
  write_t     output_next;

  assign skid_valid  = skid_count_q != 2'd0;
  assign output_free = (~awvalid_q | axi_awready) & (~wvalid_q | axi_wready);
  assign output_load = output_free & (skid_valid | take);
  assign skid_pop    = output_free & skid_valid;
  assign skid_push   = take & (skid_valid | ~output_free);
  assign output_next = skid_valid ? skid_q[skid_head_q] : next_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head_q  <= 1'b0;
      skid_tail_q  <= 1'b0;
      skid_count_q <= '0;
    end else begin
      skid_head_q  <= skid_head_q ^ skid_pop;
      skid_tail_q  <= skid_tail_q ^ skid_push;
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_q[skid_tail_q] <= next_write;
    end
  end

  // ==========================================================================
  // AW and W output registers
  // ==========================================================================

  write_t     out_q;
  logic [3:0] awcache_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      taken_q   <= 1'b0;
      out_q     <= '0;
      awcache_q <= '0;
    end else begin
      awvalid_q <= output_load | (awvalid_q & ~axi_awready);
      wvalid_q  <= output_load | (wvalid_q & ~axi_wready);
      taken_q   <= take;
      if (output_load) begin
        out_q     <= output_next;
        awcache_q <= awcache;
      end
    end
  end

  assign axi_awvalid = awvalid_q;
  assign axi_awid    = {1'b0, out_q.channel};
  assign axi_awaddr  = out_q.addr;
  assign axi_awcache = awcache_q;
  assign axi_awprot  = out_q.prot;
  assign axi_wvalid  = wvalid_q;
  assign axi_wdata   = out_q.data;
  assign axi_wstrb   = out_q.strb;

  // ==========================================================================
  // Write responses
  // ==========================================================================

  logic       bready_q;
  logic       response_q;
  logic [3:0] response_id_q;
  logic       response_error_q;
  logic       okay_unused;
  logic       response_counted;
  logic       quiet;

  assign quiet = (pending_q == '0) & ~skid_valid & ~awvalid_q & ~wvalid_q;

  // B is refused only once a stop has emptied the write channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bready_q      <= 1'b0;
      response_q    <= 1'b0;
      outstanding_q <= '0;
    end else begin
      bready_q      <= ~(stopping & quiet);
      response_q    <= axi_bvalid & bready_q;
      outstanding_q <= outstanding_q + {5'd0, taken_q} - {5'd0, response_counted};
    end
  end

  always_ff @(posedge clk) begin
    response_id_q    <= axi_bid;
    response_error_q <= axi_bresp[1];
  end

  // A response with nothing outstanding belongs to a write from before reset.
  // The earliest response to a write comes two cycles after taken_q, so the
  // late count never takes one for such a response.
  assign response_counted = response_q & (outstanding_q != '0);
  assign axi_bready       = bready_q;
  assign axi_error_event  = response_counted & response_error_q;
  assign okay_unused      = axi_bresp[0];
  assign axi_error_id     = response_id_q;

  // ==========================================================================
  // Events and idle
  // ==========================================================================

  logic       accepted_q;
  logic [2:0] accepted_channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= awvalid_q & axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_channel_q <= out_q.channel;
  end

  always_comb begin
    for (int c = 0; c < N; c++) begin
      release_event[c] = accepted_q & (accepted_channel_q == 3'(c));
    end
  end

  assign idle = quiet & ~bready_q & ~response_q & ~accepted_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  rmu_release_queue_checks #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .data_valid_q  (data_valid_q),
    .taken_q       (taken_q),
    .queue_count_q (queue_count_q)
  );

endmodule
