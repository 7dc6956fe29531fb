// Hold buffer
module frx_hold_buffer (
  input  logic          west_clk_lane,
  input  logic          west_clk_flit,
  input  logic          west_clk_dec,
  input  logic          west_rst_lane,
  input  logic          west_rst_flit,
  input  logic          west_rst_dec,
  input  logic [1:0]    west_phase,

  input  logic          east_clk_lane,
  input  logic          east_clk_flit,
  input  logic          east_clk_dec,
  input  logic          east_rst_lane,
  input  logic          east_rst_flit,
  input  logic          east_rst_dec,
  input  logic [1:0]    east_phase,

  input  logic          output_clk_flit,
  input  logic          output_clk_dec,
  input  logic          output_rst_flit,
  input  logic          output_rst_dec,
  input  logic [1:0]    output_phase,

  input  logic          scan_en,

  input  logic          lane_valid,
  input  logic [1023:0] boundary_data,
  input  logic [6:0]    alloc_next_taken,
  input  logic [6:0]    alloc_next_kept,

  input  logic          release_next,
  input  logic [6:0]    release_slot_next,
  input  logic [44:0]   release_correction,

  output logic [1023:0] flit_data,
  output logic          flit_valid,
  output logic          flit_half
);

  logic [1023:0]        read_data;

  logic                 release_valid_copy;
  logic                 read_valid;
  logic                 read_half;
  logic                 transfer_valid;
  logic                 transfer_half;
  logic                 capture_valid;
  logic                 capture_half;
  logic [1023:0]        capture_data_n;

  logic [23:0]          correction_byte;
  logic [23:0]          correction_magnitude;
  logic [23:0]          class_byte;
  logic [23:0]          class_magnitude;
  logic [1023:0]        corrected_data;

  // SRAM stacks, lanes 0 to 3 west and 4 to 7 east
  frx_hold_channel #(.FIRST_SRAM(0)) u_west_channel (
    .clk_lane          (west_clk_lane),
    .clk_flit          (west_clk_flit),
    .clk_dec           (west_clk_dec),
    .rst_lane          (west_rst_lane),
    .rst_flit          (west_rst_flit),
    .rst_dec           (west_rst_dec),
    .phase             (west_phase),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .boundary_data     (boundary_data[511:0]),
    .alloc_next_taken  (alloc_next_taken),
    .alloc_next_kept   (alloc_next_kept),
    .release_next      (release_next),
    .release_slot_next (release_slot_next),
    .read_data         (read_data[511:0])
  );

  frx_hold_channel #(.FIRST_SRAM(4)) u_east_channel (
    .clk_lane          (east_clk_lane),
    .clk_flit          (east_clk_flit),
    .clk_dec           (east_clk_dec),
    .rst_lane          (east_rst_lane),
    .rst_flit          (east_rst_flit),
    .rst_dec           (east_rst_dec),
    .phase             (east_phase),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .boundary_data     (boundary_data[1023:512]),
    .alloc_next_taken  (alloc_next_taken),
    .alloc_next_kept   (alloc_next_kept),
    .release_next      (release_next),
    .release_slot_next (release_slot_next),
    .read_data         (read_data[1023:512])
  );

  // Copy the release beside the output
  always_ff @(posedge output_clk_dec) begin
    if (output_rst_dec)
      release_valid_copy <= 1'b0;
    else
      release_valid_copy <= release_next;
  end

  // Track each read to the output
  always_ff @(posedge output_clk_flit) begin
    if (output_rst_flit) begin
      read_valid <= 1'b0;
      transfer_valid <= 1'b0;
      capture_valid <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      read_valid <= release_valid_copy;
      transfer_valid <= read_valid;
      capture_valid <= transfer_valid;
      flit_valid <= capture_valid;
    end
    read_half <= output_phase[1];
    transfer_half <= read_half;
    capture_half <= transfer_half;
    flit_half <= capture_half;
  end

  // Bring both channels' read data to the output
  // The copy is kept inverted, so that no inverter sits between the two
  // registers, whose flip-flops have QN alone.
  always_ff @(posedge output_clk_flit) begin
    capture_data_n <= ~read_data;
  end

  // Hold the released correction for both halves of its flit
  // The register is loaded at the clk_dec edge after the release, and both
  // halves take their codes from it on their way into capture_data_n.
  for (genvar c = 0; c < 3; c++) begin : g_code
    always_ff @(posedge output_clk_dec) begin
      correction_byte[8 * c +: 8] <= 8'(3 * release_correction[15 * c + 8 +: 7] + c);
      correction_magnitude[8 * c +: 8] <= release_correction[15 * c +: 8];
    end
  end

  // Select the code of each byte class for the half entering capture_data_n
  // Byte q of half h belongs to code (q + 2h) mod 3, so the class q mod 3 names
  // one code in each half. Half 1 enters at a clk_dec edge and still samples
  // the correction of its own flit.
  for (genvar r = 0; r < 3; r++) begin : g_class
    localparam int HALF0_CODE = r;
    localparam int HALF1_CODE = (r + 2) % 3;

    always_ff @(posedge output_clk_flit) begin
      class_byte[8 * r +: 8] <= transfer_half ? correction_byte[8 * HALF1_CODE +: 8] : correction_byte[8 * HALF0_CODE +: 8];
      class_magnitude[8 * r +: 8] <= transfer_half ? correction_magnitude[8 * HALF1_CODE +: 8] : correction_magnitude[8 * HALF0_CODE +: 8];
    end
  end

  // Correct on the way to the output
  // Bus byte q comes from SRAM q mod 8, slot q div 8.
  for (genvar q = 0; q < 128; q++) begin : g_output_byte
    logic hit;

    assign hit = (class_byte[8 * (q % 3) +: 8] == {capture_half, 7'(q)});
    assign corrected_data[8 * q +: 8] = ~capture_data_n[128 * (q % 8) + 8 * (q / 8) +: 8] ^ ({8{hit}} & class_magnitude[8 * (q % 3) +: 8]);
  end

  // Register the flit output
  always_ff @(posedge output_clk_flit) begin
    flit_data <= corrected_data;
  end

endmodule
