// Chasm-FRX testbench library
`timescale 1ns/1ps
package frx_tb_pkg;

  typedef bit [2047:0] flit_t;

  typedef struct {
    bit fec_fail;
    bit crc_fail;
    bit corrected;
    flit_t fixed;
  } verdict_t;

  localparam bit [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam bit [22:0] SCRAMBLE_TAPS = 23'h21_0125;
  localparam bit [63:0] SKP_WORD = 64'h9999_9999_9999_9999;
  localparam bit [63:0] SKP_LAST_WORD = 64'hE199_9999_9999_9999;
  localparam int LIMIT = 124;

  // Reset timing from the specification, section Resets. A change of the
  // clock distribution moves these and nothing else in the bench.
  localparam int LANE_RESET_MIN_CYCLES = 16;
  localparam int RING_RESET_MIN_CYCLES = 8;
  localparam int LANE_START_CYCLE = 29;
  localparam int RING_DROP_CYCLES = 4;
  localparam int CONTROL_REFUSED_RING_CYCLES = 4;
  localparam int DIVIDER_HOLD_CYCLES = 4;

  // The specification gives no delay from a reset port falling to its outputs
  // going low, so the bench allows the synchronizer and distribution stages
  // plus margin before it checks them.
  localparam int LANE_RESET_ENTRY_CYCLES = 12;
  localparam int RING_RESET_ENTRY_CYCLES = 4;
  // clk_ring cycles after a LANE_CONTROL crossing completes in which a lane
  // reset may still keep the write (specification, Resets, rst_lane_n)
  localparam int LANE_CONTROL_GUARD_CYCLES = 6;
  // clk_ring cycles after a top control's crossing in which rst_lane_n may still keep the write
  localparam int TOP_CONTROL_GUARD_CYCLES = 6;
  // Reset values of the top's controls (Interface, Top node registers)
  localparam bit [15:0] RENAK_TIMEOUT_RESET = 16'h0100;
  localparam bit [15:0] DESKEW_TIMEOUT_RESET = 16'h000A;

  bit [7:0] gf_exp [512];
  int gf_log [256];
  int locator_of [256];
  int position_of [3][255];
  bit [63:0] crc_table [256];

  // Build GF(2^8), locator and CRC tables
  function automatic void init_tables();
    int x;
    bit [63:0] c;
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x] = i;
      x = x << 1;
      if (x & 'h100) x = x ^ 'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;
    for (int code = 0; code < 3; code++)
      for (int e = 0; e < 255; e++)
        position_of[code][e] = -1;
    for (int p = 0; p < 256; p++) begin
      locator_of[p] = ((p % 8) + 9 * (16 * (p / 128) + (p % 128) / 8)) % 255;
      position_of[p % 3][locator_of[p]] = p;
    end
    for (int b = 0; b < 256; b++) begin
      c = 64'(b) << 56;
      for (int k = 0; k < 8; k++)
        c = c[63] ? ((c << 1) ^ CRC_POLY) : (c << 1);
      crc_table[b] = c;
    end
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
    if (a == 0) return 8'h00;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  function automatic bit [7:0] get_byte(flit_t f, int p);
    return f[8 * p +: 8];
  endfunction

  function automatic flit_t put_byte(flit_t f, int p, bit [7:0] value);
    flit_t g;
    g = f;
    g[8 * p +: 8] = value;
    return g;
  endfunction

  // CRC-64 of bytes first to last, most significant bit first, initial zero
  function automatic bit [63:0] crc64(flit_t f, int first, int last);
    bit [63:0] c;
    c = 0;
    for (int p = first; p <= last; p++)
      c = (c << 8) ^ crc_table[c[63:56] ^ f[8 * p +: 8]];
    return c;
  endfunction

  // CRC-64/ECMA-182 check value of "123456789"
  function automatic bit check_crc_reference();
    flit_t f;
    string text;
    text = "123456789";
    f = '0;
    for (int k = 0; k < 9; k++)
      f[8 * k +: 8] = text[k];
    return crc64(f, 0, 8) == 64'h6C40_DF5F_0B49_7347;
  endfunction

  function automatic int check_position(int code, int which);
    case (code)
      0: return which ? 255 : 252;
      1: return which ? 253 : 250;
      default: return which ? 254 : 251;
    endcase
  endfunction

  // Fill in CRC bytes 242 to 249 and FEC check bytes 250 to 255
  function automatic flit_t encode_flit(flit_t f, bit bad_crc);
    flit_t g;
    bit [63:0] c;
    bit [7:0] t0;
    bit [7:0] t1;
    bit [7:0] x;
    int a;
    int b;
    g = f;
    c = crc64(g, 0, 241);
    if (bad_crc) c = c ^ 64'h0000_0400_0000_0000;
    for (int k = 0; k < 8; k++)
      g[8 * (242 + k) +: 8] = c[8 * (7 - k) +: 8];
    for (int code = 0; code < 3; code++) begin
      a = check_position(code, 0);
      b = check_position(code, 1);
      t0 = 0;
      t1 = 0;
      for (int p = code; p < 256; p += 3)
        if (p != a && p != b) begin
          t0 = t0 ^ g[8 * p +: 8];
          t1 = t1 ^ gf_mul(g[8 * p +: 8], gf_exp[locator_of[p]]);
        end
      x = gf_div(t1 ^ gf_mul(t0, gf_exp[locator_of[b]]),
                 gf_exp[locator_of[a]] ^ gf_exp[locator_of[b]]);
      g[8 * a +: 8] = x;
      g[8 * b +: 8] = t0 ^ x;
    end
    return g;
  endfunction

  // Decode three codes and check the CRC as the receiver does
  function automatic verdict_t classify(flit_t f);
    verdict_t v;
    bit [7:0] s0;
    bit [7:0] s1;
    int e;
    int p;
    v.fec_fail = 0;
    v.crc_fail = 0;
    v.corrected = 0;
    v.fixed = f;
    for (int code = 0; code < 3; code++) begin
      s0 = 0;
      s1 = 0;
      for (int q = code; q < 256; q += 3) begin
        s0 = s0 ^ f[8 * q +: 8];
        s1 = s1 ^ gf_mul(f[8 * q +: 8], gf_exp[locator_of[q]]);
      end
      if (s0 != 0 && s1 != 0) begin
        e = (gf_log[s1] - gf_log[s0] + 255) % 255;
        p = position_of[code][e];
        if (p < 0) begin
          v.fec_fail = 1;
        end else begin
          v.fixed[8 * p +: 8] = v.fixed[8 * p +: 8] ^ s0;
          v.corrected = 1;
        end
      end else if (s0 != 0 || s1 != 0) begin
        v.fec_fail = 1;
      end
    end
    if (!v.fec_fail)
      v.crc_fail = crc64(v.fixed, 0, 249) != 0;
    return v;
  endfunction

  function automatic bit [22:0] lane_seed(int lane);
    case (lane)
      0: return 23'h1D_BFBC;
      1: return 23'h06_07BB;
      2: return 23'h1E_C760;
      3: return 23'h18_C0DB;
      4: return 23'h01_0F12;
      5: return 23'h19_CFC9;
      6: return 23'h02_77CE;
      default: return 23'h1B_B807;
    endcase
  endfunction

  // Advance the scrambler by one data word and give its 64 output bits
  function automatic bit [63:0] scramble_mask(ref bit [22:0] state);
    bit [63:0] mask;
    bit out;
    for (int j = 0; j < 64; j++) begin
      out = state[22];
      mask[j] = out;
      state = {state[21:0], 1'b0};
      if (out) state = state ^ SCRAMBLE_TAPS;
    end
    return mask;
  endfunction

  // Word w (0 to 3) of a flit on lane L, before scrambling
  function automatic bit [63:0] lane_word(flit_t f, int lane, int w);
    bit [63:0] word;
    int p;
    for (int j = 0; j < 8; j++) begin
      p = 128 * (w / 2) + 8 * (8 * (w % 2) + j) + lane;
      word[8 * j +: 8] = f[8 * p +: 8];
    end
    return word;
  endfunction

  // Random byte position of one code, outside the given range
  function automatic int code_position(int code, int index);
    return code + 3 * (index % (code == 0 ? 86 : 85));
  endfunction

endpackage
