// ============================================================================
// rmu_clkrst.sv
// Root clock gates, reset synchronizers and stop handshakes
// ============================================================================

module rmu_clkrst (
  input  logic clk_fab,
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_fab_n,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic stop_fab_req,
  input  logic stop_a_req,
  input  logic stop_b_req,
  input  logic test_mode,
  input  logic fab_idle,
  input  logic a_idle,
  input  logic b_idle,

  output logic gclk_fab,
  output logic gclk_a,
  output logic gclk_b,
  output logic fab_rst_n,
  output logic a_rst_n,
  output logic b_rst_n,
  output logic fab_root_rst_n,
  output logic a_rst_fab_sync_n,
  output logic b_rst_fab_sync_n,
  output logic fab_rst_in_a_n,
  output logic fab_rst_in_b_n,
  output logic fab_stopping,
  output logic a_stopping,
  output logic b_stopping,
  output logic fab_stopped,
  output logic stop_fab_ack,
  output logic stop_a_ack,
  output logic stop_b_ack
);

  // ==========================================================================
  // Domain vectors
  // ==========================================================================

  localparam int NUM_DOMAINS = 3;
  localparam int FAB         = 0;
  localparam int A           = 1;
  localparam int B           = 2;

  // The gate stays open for this many cycles after stopping rises before idle
  // is trusted. It covers a beat or a RESTART pulse that was already under way
  // when stopping rose, which must reach its unit before the clock stops. The
  // intake domains see their idle two cycles late, so they wait two more.
  localparam logic [2:0] FAB_DRAIN_CYCLES    = 3'd3;
  localparam logic [2:0] INTAKE_DRAIN_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    CLOSING,
    STOPPED,
    OPENING
  } stop_state_t;

  logic [NUM_DOMAINS-1:0] root_clock;
  logic [NUM_DOMAINS-1:0] raw_reset_n;
  logic [NUM_DOMAINS-1:0] stop_request;
  logic [NUM_DOMAINS-1:0] domain_idle;
  logic [NUM_DOMAINS-1:0] gated_clock;
  logic [NUM_DOMAINS-1:0] root_reset_n;
  logic [NUM_DOMAINS-1:0] domain_reset_n;
  logic [NUM_DOMAINS-1:0] stopping;
  logic [NUM_DOMAINS-1:0] stop_ack;

  assign root_clock[FAB]   = clk_fab;
  assign root_clock[A]     = clk_a;
  assign root_clock[B]     = clk_b;
  assign raw_reset_n[FAB]  = rst_fab_n;
  assign raw_reset_n[A]    = rst_a_n;
  assign raw_reset_n[B]    = rst_b_n;
  assign stop_request[FAB] = stop_fab_req;
  assign stop_request[A]   = stop_a_req;
  assign stop_request[B]   = stop_b_req;
  assign domain_idle[FAB]  = fab_idle;
  assign domain_idle[A]    = a_idle;
  assign domain_idle[B]    = b_idle;

  // ==========================================================================
  // Per-domain gate, resets and stop handshake
  // ==========================================================================

  for (genvar domain = 0; domain < NUM_DOMAINS; domain++) begin : g_domain

    stop_state_t state;
    logic [2:0]  drain_count;
    logic        gate_enable;
    logic        request;
    logic        idle_seen;

    // Ungated clock reset
    rmu_reset_sync u_root_reset_sync (
      .clk       (root_clock[domain]),
      .rst_in_n  (raw_reset_n[domain]),
      .test_mode (test_mode),
      .rst_out_n (root_reset_n[domain])
    );

    // Stop request
    rmu_sync #(
      .WIDTH       (1),
      .RESET_VALUE (1'b0)
    ) u_request_sync (
      .clk   (root_clock[domain]),
      .rst_n (root_reset_n[domain]),
      .d     (stop_request[domain]),
      .q     (request)
    );

    // An intake's idle flag is cleared by a clk_fab reset, which this logic
    // does not take, so it is sampled through a synchronizer. The clk_fab
    // idle is cleared only by the reset that clears this logic as well.
    if (domain == FAB) begin : g_idle_direct
      assign idle_seen = domain_idle[domain];
    end else begin : g_idle_sync
      rmu_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
      ) u_idle_sync (
        .clk   (root_clock[domain]),
        .rst_n (root_reset_n[domain]),
        .d     (domain_idle[domain]),
        .q     (idle_seen)
      );
    end

    // Stop handshake
    always_ff @(posedge root_clock[domain] or negedge root_reset_n[domain]) begin
      if (!root_reset_n[domain]) begin
        state              <= RUN;
        drain_count        <= '0;
        gate_enable        <= 1'b1;
        stopping[domain]   <= 1'b0;
        stop_ack[domain]   <= 1'b0;
      end else begin
        case (state)
          RUN: begin
            if (request) begin
              state            <= DRAIN;
              drain_count      <= (domain == FAB) ? FAB_DRAIN_CYCLES : INTAKE_DRAIN_CYCLES;
              stopping[domain] <= 1'b1;
            end
          end

          DRAIN: begin
            if (!request) begin
              state            <= RUN;
              stopping[domain] <= 1'b0;
            end else if (drain_count != '0) begin
              drain_count <= drain_count - 3'd1;
            end else if (idle_seen) begin
              state       <= CLOSING;
              gate_enable <= 1'b0;
            end
          end

          // Ack follows one cycle after the enable falls, so the gate latch
          // has taken the closed state before the source clock may stop.
          CLOSING: begin
            state            <= STOPPED;
            stop_ack[domain] <= 1'b1;
          end

          STOPPED: begin
            if (!request) begin
              state       <= OPENING;
              gate_enable <= 1'b1;
            end
          end

          OPENING: begin
            state            <= RUN;
            stopping[domain] <= 1'b0;
            stop_ack[domain] <= 1'b0;
          end

          default: begin
            state            <= RUN;
            gate_enable      <= 1'b1;
            stopping[domain] <= 1'b0;
            stop_ack[domain] <= 1'b0;
          end
        endcase
      end
    end

    // Root clock gate
    rmu_clock_gate u_clock_gate (
      .clk         (root_clock[domain]),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (gated_clock[domain])
    );

    // Domain reset on the gated clock
    rmu_reset_sync u_reset_sync (
      .clk       (gated_clock[domain]),
      .rst_in_n  (raw_reset_n[domain]),
      .test_mode (test_mode),
      .rst_out_n (domain_reset_n[domain])
    );

  end

  // ==========================================================================
  // Cross-domain reset reports
  // ==========================================================================

  logic a_rst_in_fab_n;
  logic b_rst_in_fab_n;

  rmu_reset_sync u_a_in_fab_sync (
    .clk       (gated_clock[FAB]),
    .rst_in_n  (rst_a_n),
    .test_mode (test_mode),
    .rst_out_n (a_rst_in_fab_n)
  );

  rmu_reset_sync u_b_in_fab_sync (
    .clk       (gated_clock[FAB]),
    .rst_in_n  (rst_b_n),
    .test_mode (test_mode),
    .rst_out_n (b_rst_in_fab_n)
  );

  rmu_reset_sync u_fab_in_a_sync (
    .clk       (gated_clock[A]),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_in_a_n)
  );

  rmu_reset_sync u_fab_in_b_sync (
    .clk       (gated_clock[B]),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_in_b_n)
  );

  // The clk_fab side of each crossing is cleared through a second
  // synchronizer, so that a report's asynchronous assertion never reaches
  // the arbiter and the registers behind it in the middle of a cycle.
  rmu_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_other_in_fab_sync (
    .clk   (gated_clock[FAB]),
    .rst_n (domain_reset_n[FAB]),
    .d     ({b_rst_in_fab_n, a_rst_in_fab_n}),
    .q     ({b_rst_fab_sync_n, a_rst_fab_sync_n})
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign gclk_fab       = gated_clock[FAB];
  assign gclk_a         = gated_clock[A];
  assign gclk_b         = gated_clock[B];
  assign fab_rst_n      = domain_reset_n[FAB];
  assign a_rst_n        = domain_reset_n[A];
  assign b_rst_n        = domain_reset_n[B];
  assign fab_root_rst_n = root_reset_n[FAB];
  assign fab_stopping   = stopping[FAB];
  assign a_stopping     = stopping[A];
  assign b_stopping     = stopping[B];
  assign fab_stopped    = stop_ack[FAB];
  assign stop_fab_ack   = stop_ack[FAB];
  assign stop_a_ack     = stop_ack[A];
  assign stop_b_ack     = stop_ack[B];

endmodule
