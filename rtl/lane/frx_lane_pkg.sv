// Chasm-FRX lane constants
package frx_lane_pkg;

  // deskew FIFO sizing
  localparam int DESKEW_DEPTH = 24;
  localparam int DESKEW_PAIRS = DESKEW_DEPTH / 2;
  localparam int PAIR_BITS = $clog2(DESKEW_PAIRS);

  // ordered-set patterns
  localparam logic [63:0] SKP_BODY = 64'h9999_9999_9999_9999;
  localparam logic [63:0] SKP_LAST = 64'hE199_9999_9999_9999;

  // descrambler
  localparam logic [22:0] LFSR_TAPS = 23'h210125;
  localparam logic [8*23-1:0] LANE_SEED = {
    23'h1BB807,
    23'h0277CE,
    23'h19CFC9,
    23'h010F12,
    23'h18C0DB,
    23'h1EC760,
    23'h0607BB,
    23'h1DBFBC
  };

  // register addresses
  localparam logic [7:0] ADDRESS_LANE_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LANE_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_LANE_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_SKP_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_OS_DROPPED = 8'h04;
  localparam logic [7:0] ADDRESS_FIFO_OVERFLOWS = 8'h05;

  // one LFSR step
  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    return state[22] ? ((state << 1) ^ LFSR_TAPS) : (state << 1);
  endfunction

  // keystream bit j as a mask of state bits, row j at bit 23j
  function automatic logic [64*23-1:0] keystream_matrix();
    logic [64*23-1:0] matrix;
    logic [22:0] state;
    matrix = '0;
    for (int source = 0; source < 23; source++) begin
      state = 23'(1) << source;
      for (int j = 0; j < 64; j++) begin
        matrix[23 * j + source] = state[22];
        state = lfsr_step(state);
      end
    end
    return matrix;
  endfunction

  // state after 64 steps as masks of state bits, row r at bit 23r
  function automatic logic [23*23-1:0] advance_matrix();
    logic [23*23-1:0] matrix;
    logic [22:0] state;
    matrix = '0;
    for (int source = 0; source < 23; source++) begin
      state = 23'(1) << source;
      for (int j = 0; j < 64; j++)
        state = lfsr_step(state);
      for (int row = 0; row < 23; row++)
        matrix[23 * row + source] = state[row];
    end
    return matrix;
  endfunction

  // partial CRC rows over the 128 bits of a half, row r at bit 128r
  function automatic logic [64*128-1:0] crc_matrix();
    logic [64*128-1:0] matrix;
    logic [63:0] column;
    matrix = '0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int k = 0; k < 8; k++) begin
        column = frx_pkg::crc_byte_weight(8'(1 << k), 64 * (15 - slot));
        for (int row = 0; row < 64; row++)
          matrix[128 * row + 8 * slot + k] = column[row];
      end
    end
    return matrix;
  endfunction

  // class syndrome rows over the 128 bits of a half, row r at bit 128r
  function automatic logic [48*128-1:0] syndrome_matrix();
    logic [48*128-1:0] matrix;
    logic [7:0] weight;
    logic [7:0] column;
    int base;
    matrix = '0;
    for (int slot = 0; slot < 16; slot++) begin
      base = 16 * (slot % 3);
      weight = frx_pkg::gf_alpha_pow(9 * slot);
      for (int k = 0; k < 8; k++) begin
        column = frx_pkg::gf_mul(8'(1 << k), weight);
        matrix[128 * (base + k) + 8 * slot + k] = 1'b1;
        for (int row = 0; row < 8; row++)
          matrix[128 * (base + 8 + row) + 8 * slot + k] = column[row];
      end
    end
    return matrix;
  endfunction

endpackage
