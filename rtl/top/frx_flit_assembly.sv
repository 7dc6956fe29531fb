// Flit assembly and combine
module frx_flit_assembly
  import frx_pkg::*;
(
  input  logic          clk_flit,
  input  logic          clk_dec,
  input  logic          rst_flit,
  input  logic          rst_dec,

  input  logic [1023:0] lane_data,
  input  logic [383:0]  lane_syndrome,
  input  logic [511:0]  lane_crc,
  input  logic [7:0]    lane_valid,
  input  logic [7:0]    lane_half,

  input  logic [6:0]    alloc_slot,

  output logic [1023:0] boundary_data,

  output logic          combined_valid,
  output logic [23:0]   combined_syndrome0,
  output logic [23:0]   combined_syndrome1,
  output logic [63:0]   combined_remainder,
  output logic [1:0]    raw_command,
  output logic [9:0]    raw_sequence,
  output logic          combined_framing,
  output logic [6:0]    combined_slot
);

  // DLP bytes in half 1, at lane L slot i
  localparam int COMMAND_BIT = 128 * (236 % 8) + 8 * ((236 - 128) / 8);
  localparam int SEQUENCE_BIT = 128 * (237 % 8) + 8 * ((237 - 128) / 8);

  // Slot class of a lane that feeds a code in a half
  function automatic int slot_class(input int lane, input int code, input int half);
    return (2 * (code + 24 - lane - 2 * half)) % 3;
  endfunction

  // Lane factors alpha^L
  function automatic logic [511:0] lane_factors();
    logic [511:0] factors;
    for (int lane = 0; lane < 8; lane++)
      factors[64 * lane +: 64] = gf_multiply_matrix(gf_alpha_pow(lane));
    return factors;
  endfunction

  localparam logic [511:0] LANE_FACTORS = lane_factors();
  localparam logic [63:0] HALF_FACTOR = gf_multiply_matrix(gf_alpha_pow(144));
  localparam logic [4095:0] HALF_SHIFT = crc_shift_matrix(1024);

  // Sum the class partials of one code over the lanes, P1 weighted by alpha^L
  function automatic logic [15:0] code_sum(input logic [383:0] syndromes, input int code, input int half);
    logic [7:0] sum0;
    logic [7:0] sum1;
    int base;
    sum0 = 8'h00;
    sum1 = 8'h00;
    for (int lane = 0; lane < 8; lane++) begin
      base = 48 * lane + 16 * slot_class(lane, code, half);
      sum0 = sum0 ^ syndromes[base +: 8];
      sum1 = sum1 ^ gf_matrix_apply(LANE_FACTORS[64 * lane +: 64], syndromes[base + 8 +: 8]);
    end
    return {sum1, sum0};
  endfunction

  // Gather one remainder bit's taps over all eight lane partials
  // Lane L is weighted by x^(8 * (7 - L)) in one step, so that each bit is a
  // single XOR tree and not a chain of seven multiplications.
  function automatic logic [511:0] lane_chain_row(input int bit_index);
    logic [511:0] row;
    logic [4095:0] matrix;
    for (int lane = 0; lane < 8; lane++) begin
      matrix = crc_shift_matrix(8 * (7 - lane));
      for (int b = 0; b < 64; b++)
        row[64 * lane + b] = matrix[64 * b + bit_index];
    end
    return row;
  endfunction

  logic [1023:0]     boundary_lane_data;
  logic [383:0]      boundary_syndrome;
  logic [511:0]      boundary_crc;
  logic [7:0]        boundary_lane_valid;
  logic [7:0]        boundary_half;

  logic              boundary_disagree;
  logic [23:0]       first_syndrome0;
  logic [23:0]       first_syndrome1;
  logic [23:0]       second_syndrome0;
  logic [23:0]       second_syndrome1;
  logic [63:0]       boundary_remainder;
  logic              second_taken;
  logic              second_bad;

  logic [23:0]       half0_syndrome0;
  logic [23:0]       half0_syndrome1;
  logic [63:0]       half0_remainder;
  logic              half0_taken;
  logic              half0_bad;
  logic              boundary_valid;
  logic              arrive;

  // Capture every lane at the boundary
  always_ff @(posedge clk_flit) begin
    if (rst_flit)
      boundary_lane_valid <= '0;
    else
      boundary_lane_valid <= lane_valid;
    boundary_lane_data <= lane_data;
    boundary_syndrome <= lane_syndrome;
    boundary_crc <= lane_crc;
    boundary_half <= lane_half;
  end

  assign boundary_data = boundary_lane_data;
  assign boundary_valid = boundary_lane_valid[0];

  // Check that the lanes agree
  assign boundary_disagree = (boundary_lane_valid != {8{boundary_lane_valid[0]}}) | (boundary_lane_valid[0] & (boundary_half != {8{boundary_half[0]}}));

  // Sum the classes into codes, as half 0 and as half 1
  // Only the sum that matches the clk_flit cycle within the clk_dec period is used.
  for (genvar code = 0; code < 3; code++) begin : g_code
    logic [15:0] first_sum;
    logic [15:0] second_sum;

    assign first_sum = code_sum(boundary_syndrome, code, 0);
    assign second_sum = code_sum(boundary_syndrome, code, 1);
    assign first_syndrome0[8 * code +: 8] = first_sum[7:0];
    assign first_syndrome1[8 * code +: 8] = first_sum[15:8];
    assign second_syndrome0[8 * code +: 8] = second_sum[7:0];
    assign second_syndrome1[8 * code +: 8] = gf_matrix_apply(HALF_FACTOR, second_sum[15:8]);
  end

  // Combine the lane CRC partials
  for (genvar index = 0; index < 64; index++) begin : g_remainder
    localparam logic [511:0] ROW = lane_chain_row(index);
    assign boundary_remainder[index] = ^(boundary_crc & ROW);
  end

  // Register the first half of each clk_dec period
  always_ff @(posedge clk_flit) begin
    if (rst_flit)
      half0_taken <= 1'b0;
    else
      half0_taken <= boundary_valid;
    half0_bad <= boundary_disagree | (boundary_valid & boundary_half[0]);
    half0_syndrome0 <= first_syndrome0;
    half0_syndrome1 <= first_syndrome1;
    half0_remainder <= boundary_remainder;
  end

  // Judge the second half
  assign second_taken = boundary_valid;
  assign second_bad = boundary_disagree | (second_taken & ~boundary_half[0]);

  // Note a flit taken in either clk_flit cycle of the clk_dec period
  assign arrive = half0_taken | second_taken;

  // Combine the flit at the clk_dec edge
  always_ff @(posedge clk_dec) begin
    if (rst_dec)
      combined_valid <= 1'b0;
    else
      combined_valid <= arrive;
    combined_syndrome0 <= half0_syndrome0 ^ second_syndrome0;
    combined_syndrome1 <= half0_syndrome1 ^ second_syndrome1;
    combined_remainder <= crc_matrix_apply(HALF_SHIFT, half0_remainder) ^ boundary_remainder;
    combined_framing <= ~(half0_taken & second_taken) | half0_bad | second_bad;
    combined_slot <= alloc_slot;
    raw_command <= boundary_lane_data[COMMAND_BIT + 6 +: 2];
    raw_sequence <= {boundary_lane_data[COMMAND_BIT +: 2], boundary_lane_data[SEQUENCE_BIT +: 8]};
  end

endmodule
