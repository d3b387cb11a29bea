// ============================================================================
// rmu_pkg.sv
// Shared sizes, entry formats and CRC-64 matrices
// ============================================================================

package rmu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int unsigned SEQ_BITS         = 10;
  localparam int unsigned STORE_BITS       = 108;
  localparam int unsigned RECORD_BITS      = 96;
  localparam int unsigned FAST_ENTRY_BITS  = 130;
  localparam int unsigned CHECK_ENTRY_BITS = 97;

  function automatic int unsigned partition_size(input int unsigned channels);
    return 512 / channels;
  endfunction

  // --------------------------------------------------------------------------
  // CRC-64 (ECMA-182, not reflected)
  // --------------------------------------------------------------------------

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_INIT = 64'hFFFF_FFFF_FFFF_FFFF;

  // Each row is the mask of inputs that feed one state bit.
  typedef logic [63:0][63:0]             crc_state_matrix_t;
  typedef logic [63:0][2*STORE_BITS-1:0] crc_message_matrix_t;

  // One zero message bit
  function automatic logic [63:0] crc_shift(input logic [63:0] state);
    logic [63:0] shifted;
    shifted = {state[62:0], 1'b0};
    if (state[63]) begin
      shifted = shifted ^ CRC_POLY;
    end
    return shifted;
  endfunction

  function automatic logic [63:0] crc_shift_bits(input logic [63:0] state, input int unsigned bits);
    logic [63:0] shifted;
    shifted = state;
    for (int unsigned step = 0; step < bits; step++) begin
      shifted = crc_shift(shifted);
    end
    return shifted;
  endfunction

  // State after a message of zeros: column j is unit vector j shifted
  function automatic crc_state_matrix_t crc_state_matrix(input int unsigned bits);
    crc_state_matrix_t rows;
    logic [63:0]       column;
    for (int unsigned j = 0; j < 64; j++) begin
      column = crc_shift_bits(64'd1 << j, bits);
      for (int unsigned i = 0; i < 64; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  // State from zero after a message: bit k of the vector is followed by k
  // more bits, so its column is the polynomial shifted k times. The low
  // STORE_BITS columns are the matrix of a single store.
  function automatic crc_message_matrix_t crc_message_matrix();
    crc_message_matrix_t rows;
    logic [63:0]         column;
    column = CRC_POLY;
    for (int unsigned k = 0; k < 2 * STORE_BITS; k++) begin
      for (int unsigned i = 0; i < 64; i++) begin
        rows[i][k] = column[i];
      end
      column = crc_shift(column);
    end
    return rows;
  endfunction

  localparam crc_state_matrix_t   CRC_STATE_SINGLE = crc_state_matrix(STORE_BITS);
  localparam crc_state_matrix_t   CRC_STATE_PAIR   = crc_state_matrix(2 * STORE_BITS);
  localparam crc_message_matrix_t CRC_MESSAGE      = crc_message_matrix();
  localparam logic [63:0]         CRC_INIT_SINGLE  = crc_shift_bits(CRC_INIT, STORE_BITS);

  // --------------------------------------------------------------------------
  // Entry formats
  // --------------------------------------------------------------------------

  // Store message {addr, data, strb, attr}, addr[31] first
  function automatic logic [STORE_BITS-1:0] store_message(
    input logic [31:0] addr,
    input logic [63:0] data,
    input logic [7:0]  strb,
    input logic [3:0]  attr
  );
    return {addr, data, strb, attr};
  endfunction

  function automatic logic [RECORD_BITS-1:0] record_payload(
    input logic [63:0] signature,
    input logic [15:0] count,
    input logic [15:0] interval
  );
    return {interval, count, signature};
  endfunction

  function automatic logic [FAST_ENTRY_BITS-1:0] fast_record_entry(
    input logic                   epoch,
    input logic [RECORD_BITS-1:0] record
  );
    return {epoch, 1'b1, 32'd0, record};
  endfunction

  function automatic logic [FAST_ENTRY_BITS-1:0] fast_write_entry(
    input logic                  epoch,
    input logic [15:0]           interval,
    input logic [STORE_BITS-1:0] message
  );
    return {epoch, 1'b0, interval, 4'd0, message[3:0], message[11:4], message[75:12], message[107:76]};
  endfunction

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------

  // Narrower values are zero-extended, which both conversions preserve.
  function automatic logic [15:0] gray_encode(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the parity of the Gray bits at and above it, written as its
  // own reduction so that it maps to a tree and not to a chain of 16 gates.
  function automatic logic [15:0] gray_decode(input logic [15:0] gray);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

endpackage
