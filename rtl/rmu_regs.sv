// ============================================================================
// rmu_regs.sv
// AHB-Lite register block, counters and fault log
// ============================================================================

module rmu_regs #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      fab_stopping,
  input  logic                      fab_stopped,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [31:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_irq,

  // Events from the fab core
  input  logic [NUM_CHANNELS-1:0]   match_event,
  input  logic [NUM_CHANNELS-1:0]   mismatch_event,
  input  logic [NUM_CHANNELS-1:0]   release_event,
  input  logic [NUM_CHANNELS-1:0]   rollback_event,
  input  logic [15:0]               mismatch_interval,
  input  logic                      axi_error_event,
  input  logic [3:0]                axi_error_id,

  // Status from the fab core
  input  logic [NUM_CHANNELS-1:0]   failed,
  input  logic [NUM_CHANNELS-1:0]   rollback_busy,
  input  logic [NUM_CHANNELS*16-1:0] verified,
  input  logic [NUM_CHANNELS*10-1:0] held,

  // Control to the fab core
  output logic [3:0]                awcache,
  output logic                      restart_valid,
  output logic [2:0]                restart_channel,
  output logic [15:0]               restart_interval
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] WORD_CTRL         = 10'h004;
  localparam logic [9:0] WORD_FAULT_STATUS = 10'h005;
  localparam logic [9:0] WORD_FAULT_POP    = 10'h006;
  localparam logic [9:0] WORD_AXI_ERRORS   = 10'h007;

  // Channel blocks start at word 0x40 and take eight words each
  localparam logic [6:0] CHANNEL_BASE      = 7'h08;

  localparam logic [2:0] CH_VERIFIED       = 3'd0;
  localparam logic [2:0] CH_RESTART        = 3'd1;
  localparam logic [2:0] CH_MATCHES        = 3'd2;
  localparam logic [2:0] CH_MISMATCHES     = 3'd3;
  localparam logic [2:0] CH_RELEASED       = 3'd4;
  localparam logic [2:0] CH_ROLLBACKS      = 3'd5;
  localparam logic [2:0] CH_HELD           = 3'd6;

  localparam logic [31:0] ID_VALUE         = {16'h524D, 8'h01, 8'(NUM_CHANNELS)};
  localparam logic [3:0]  AWCACHE_RESET    = 4'h3;

  localparam int IRQ_AXIERR  = 8;
  localparam int IRQ_LOGFULL = 9;

  localparam logic [31:0] IRQ_MASK =
    (32'd1 << IRQ_LOGFULL) | (32'd1 << IRQ_AXIERR) | ((32'd1 << NUM_CHANNELS) - 32'd1);

  localparam int         LOG_DEPTH   = 8;
  localparam logic [1:0] KIND_MISMATCH  = 2'd1;
  localparam logic [1:0] KIND_AXI_ERROR = 2'd2;

  // ==========================================================================
  // AHB-Lite front end
  // ==========================================================================

  logic        data_phase;
  logic        data_error;
  logic        data_write;
  logic [9:0]  data_word;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;

  logic        transfer_start;
  logic        transfer_error;

  assign transfer_start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign transfer_error = fab_stopping || fab_stopped;

  // Address phase and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_phase    <= 1'b0;
      data_error    <= 1'b0;
      data_write    <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= data_phase && data_write && !data_error;

      if (transfer_start) begin
        data_phase    <= 1'b1;
        data_error    <= transfer_error;
        data_write    <= ahb_hwrite;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= transfer_error;
      end else if (data_phase) begin
        data_phase    <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hresp     <= 1'b0;
      end
    end
  end

  // Address and write data
  // Write data is taken at the end of the first data-phase cycle and applied
  // one cycle later, so hwdata reaches a register through no decode logic.
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      data_word <= ahb_haddr[11:2];
    end

    if (data_phase && data_write) begin
      write_word <= data_word;
      write_data <= ahb_hwdata;
    end
  end

  // Word and byte accesses are served alike
  logic unused_inputs;
  assign unused_inputs = ^{ahb_haddr[31:12], ahb_haddr[1:0], ahb_htrans[0], ahb_hsize,
                          axi_error_id[3]};

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       read_access;
  logic       write_access;
  logic [6:0] write_block;
  logic [6:0] write_channel;
  logic       write_in_channels;

  assign read_access       = data_phase && !data_write && !data_error;
  assign write_access      = write_pending;

  assign write_block       = write_word[9:3];
  assign write_channel     = write_block - CHANNEL_BASE;
  assign write_in_channels = (write_block >= CHANNEL_BASE) &&
                             (write_channel < 7'(NUM_CHANNELS));

  logic write_irq_status;
  logic write_irq_enable;
  logic write_ctrl;
  logic write_restart;
  logic read_fault_pop;

  assign write_irq_status = write_access && (write_word == WORD_IRQ_STATUS);
  assign write_irq_enable = write_access && (write_word == WORD_IRQ_ENABLE);
  assign write_ctrl       = write_access && (write_word == WORD_CTRL);
  assign write_restart    = write_access && write_in_channels &&
                            (write_word[2:0] == CH_RESTART);
  assign read_fault_pop   = read_access && (data_word == WORD_FAULT_POP);

  // ==========================================================================
  // Fault log
  // ==========================================================================

  logic [31:0] log_entry [LOG_DEPTH];
  logic [2:0]  log_head;
  logic [3:0]  log_count;

  logic [2:0]  mismatch_channel;
  logic        mismatch_any;
  logic [31:0] mismatch_entry;
  logic [31:0] axi_error_entry;

  always_comb begin
    mismatch_channel = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (mismatch_event[channel]) begin
        mismatch_channel = 3'(channel);
      end
    end
  end

  assign mismatch_any    = |mismatch_event;
  assign mismatch_entry  = {1'b1, 1'b0, KIND_MISMATCH, 1'b0, mismatch_channel,
                            8'h00, mismatch_interval};
  assign axi_error_entry = {1'b1, 1'b0, KIND_AXI_ERROR, 1'b0, axi_error_id[2:0],
                            24'h000000};

  logic        log_pop;
  logic [1:0]  push_count;
  logic [3:0]  log_room;
  logic [1:0]  push_accepted;
  logic [31:0] first_entry;
  logic [2:0]  log_tail;
  logic        log_lost;

  // A pop frees its slot for a fault of the same cycle
  assign log_pop       = read_fault_pop && (log_count != '0);
  assign push_count    = 2'(mismatch_any) + 2'(axi_error_event);
  assign log_room      = 4'(LOG_DEPTH) - log_count + 4'(log_pop);
  assign push_accepted = (log_room >= 4'(push_count)) ? push_count : log_room[1:0];
  assign log_lost      = push_accepted != push_count;
  assign first_entry   = mismatch_any ? mismatch_entry : axi_error_entry;
  assign log_tail      = log_head + log_count[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_head  <= '0;
      log_count <= '0;
    end else begin
      log_head  <= log_head + 3'(log_pop);
      log_count <= log_count - 4'(log_pop) + 4'(push_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (push_accepted >= 2'd1) begin
      log_entry[log_tail] <= first_entry;
    end

    if (push_accepted == 2'd2) begin
      log_entry[log_tail + 3'd1] <= axi_error_entry;
    end
  end

  // ==========================================================================
  // Interrupts and control
  // ==========================================================================

  logic [31:0] irq_status;
  logic [31:0] irq_enable;
  logic [31:0] irq_set;
  logic [31:0] irq_status_next;
  logic [31:0] irq_enable_next;

  always_comb begin
    irq_set                   = '0;
    irq_set[NUM_CHANNELS-1:0] = mismatch_event;
    irq_set[IRQ_AXIERR]       = axi_error_event;
    irq_set[IRQ_LOGFULL]      = log_lost;

    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status_next & ~write_data;
    end
    irq_status_next = (irq_status_next | irq_set) & IRQ_MASK;

    irq_enable_next = irq_enable;
    if (write_irq_enable) begin
      irq_enable_next = write_data & IRQ_MASK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      ahb_irq    <= 1'b0;
      awcache    <= AWCACHE_RESET;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      ahb_irq    <= |(irq_status_next & irq_enable_next);
      if (write_ctrl) begin
        awcache <= write_data[3:0];
      end
    end
  end

  // Restart request
  logic restart_blocked;

  always_comb begin
    restart_blocked = 1'b0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (write_channel[2:0] == 3'(channel)) begin
        restart_blocked = rollback_busy[channel];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= write_restart && !restart_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (write_restart) begin
      restart_channel  <= write_channel[2:0];
      restart_interval <= write_data[15:0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] axi_error_count;
  logic [31:0] match_count    [NUM_CHANNELS];
  logic [31:0] mismatch_count [NUM_CHANNELS];
  logic [31:0] release_count  [NUM_CHANNELS];
  logic [31:0] rollback_count [NUM_CHANNELS];

  logic error_low_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error_count <= '0;
      error_low_full  <= 1'b0;
    end else if (axi_error_event) begin
      axi_error_count[15:0]  <= axi_error_count[15:0] + 16'd1;
      axi_error_count[31:16] <= axi_error_count[31:16] + 16'(error_low_full);
      error_low_full         <= (axi_error_count[15:0] == 16'hFFFE);
    end
  end

  // Channel counters are split into halves. The upper half counts on a
  // registered flag that the lower half is all ones, so no 32-bit carry
  // chain is built.
  localparam int COUNTERS = 4;

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_counters
    logic [COUNTERS-1:0] count_event;
    logic [15:0]         count_low  [COUNTERS];
    logic [15:0]         count_high [COUNTERS];
    logic [COUNTERS-1:0] low_full;

    assign count_event = {rollback_event[channel], release_event[channel],
                          mismatch_event[channel], match_event[channel]};

    for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_kind
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count_low[kind]  <= '0;
          count_high[kind] <= '0;
          low_full[kind]   <= 1'b0;
        end else if (count_event[kind]) begin
          count_low[kind]  <= count_low[kind] + 16'd1;
          count_high[kind] <= count_high[kind] + 16'(low_full[kind]);
          low_full[kind]   <= (count_low[kind] == 16'hFFFE);
        end
      end
    end

    assign match_count[channel]    = {count_high[0], count_low[0]};
    assign mismatch_count[channel] = {count_high[1], count_low[1]};
    assign release_count[channel]  = {count_high[2], count_low[2]};
    assign rollback_count[channel] = {count_high[3], count_low[3]};
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The block and word are decoded into one-hot selects straight from the
  // registered address, and the words are combined in a flat AND-OR tree.
  // A subtract and compare on the block number in series with the word mux
  // left too little of the data-phase cycle.
  logic                    read_global;
  logic [NUM_CHANNELS-1:0] read_channel_hit;
  logic [7:0]              read_word_hit;

  always_comb begin
    read_global = read_access && (data_word[9:3] == 7'h00);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      read_channel_hit[channel] = read_access && (data_word[9:3] == CHANNEL_BASE + 7'(channel));
    end
    for (int word = 0; word < 8; word++) begin
      read_word_hit[word] = data_word[2:0] == 3'(word);
    end
  end

  // Register words
  logic [31:0] global_word  [8];
  logic [31:0] channel_word [NUM_CHANNELS][8];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      global_word[word] = '0;
    end
    global_word[WORD_ID[2:0]]                       = ID_VALUE;
    global_word[WORD_STATUS[2:0]][NUM_CHANNELS-1:0] = failed;
    global_word[WORD_STATUS[2:0]][8+:NUM_CHANNELS]  = rollback_busy;
    global_word[WORD_IRQ_STATUS[2:0]]               = irq_status;
    global_word[WORD_IRQ_ENABLE[2:0]]               = irq_enable;
    global_word[WORD_CTRL[2:0]][3:0]                = awcache;
    global_word[WORD_FAULT_STATUS[2:0]][3:0]        = log_count;
    global_word[WORD_FAULT_POP[2:0]]                = (log_count != '0) ? log_entry[log_head] : '0;
    global_word[WORD_AXI_ERRORS[2:0]]               = axi_error_count;

    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int word = 0; word < 8; word++) begin
        channel_word[channel][word] = '0;
      end
      channel_word[channel][CH_VERIFIED][15:0] = verified[channel*16 +: 16];
      channel_word[channel][CH_MATCHES]        = match_count[channel];
      channel_word[channel][CH_MISMATCHES]     = mismatch_count[channel];
      channel_word[channel][CH_RELEASED]       = release_count[channel];
      channel_word[channel][CH_ROLLBACKS]      = rollback_count[channel];
      channel_word[channel][CH_HELD][9:0]      = held[channel*10 +: 10];
    end
  end

  // Read mux
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int word = 0; word < 8; word++) begin
      read_data = read_data | ({32{read_global && read_word_hit[word]}} & global_word[word]);
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        read_data = read_data
                  | ({32{read_channel_hit[channel] && read_word_hit[word]}}
                     & channel_word[channel][word]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (data_phase) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
