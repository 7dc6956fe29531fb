// Hold buffer channel of one SRAM stack
module frx_hold_channel #(
  parameter int FIRST_SRAM = 0
) (
  input  logic         clk_lane,
  input  logic         clk_flit,
  input  logic         clk_dec,
  input  logic         rst_lane,
  input  logic         rst_flit,
  input  logic         rst_dec,
  input  logic [1:0]   phase,
  input  logic         scan_en,

  input  logic         lane_valid,
  input  logic [511:0] boundary_data,
  input  logic [6:0]   alloc_next_taken,
  input  logic [6:0]   alloc_next_kept,

  input  logic         release_next,
  input  logic [6:0]   release_slot_next,

  output logic [511:0] read_data
);

  logic         arrive_second;
  logic         arrive_first;
  logic         arrive;
  logic [6:0]   write_slot_copy;
  logic [6:0]   write_slot;
  logic [511:0] write_data_n;
  logic         release_valid_copy;
  logic [6:0]   release_slot_copy;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [511:0] sram_read_data;

  // Copy the arrivals at clk_flit
  // These equal the slot table's own copies, so write_slot_copy follows
  // alloc_slot. arrive_first also holds the valid of the half in write_data.
  always_ff @(posedge clk_flit) begin
    if (rst_flit) begin
      arrive_second <= 1'b0;
      arrive_first <= 1'b0;
    end else begin
      arrive_second <= lane_valid;
      arrive_first <= arrive_second;
    end
  end

  assign arrive = arrive_first | arrive_second;

  // Copy the allocated slot and the release at clk_dec
  always_ff @(posedge clk_dec) begin
    if (rst_dec) begin
      write_slot_copy <= 7'd0;
      release_valid_copy <= 1'b0;
    end else begin
      write_slot_copy <= arrive ? alloc_next_taken : alloc_next_kept;
      release_valid_copy <= release_next;
    end
    release_slot_copy <= release_slot_next;
  end

  // Stage the write at clk_flit
  // The data is kept inverted. The kit's flip-flops have QN alone, so a
  // register that holds the complement of the one before it needs no
  // inverter on either side.
  always_ff @(posedge clk_flit) begin
    write_slot <= write_slot_copy;
    write_data_n <= ~boundary_data;
  end

  // Load the SRAM controls at clk_lane
  // phase is sampled before it advances, so odd values mark the clk_flit
  // edges. A pending read is loaded at a clk_flit edge and performed at the
  // odd edge after it. A write is loaded at an odd edge and performed at the
  // next clk_flit edge, one clk_flit cycle after its half left the boundary,
  // which is why its half bit is the inverse of phase[1].
  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      sram_enable <= 1'b0;
    else if (phase[0])
      sram_enable <= release_valid_copy;
    else
      sram_enable <= arrive_first;
    sram_write <= ~phase[0];
    sram_address <= phase[0] ? {release_slot_copy, phase[1]} : {write_slot, ~phase[1]};
  end

  // Store SRAM k with lane k
  for (genvar k = FIRST_SRAM; k < FIRST_SRAM + 4; k++) begin : g_sram
    frx_sram_256x128 u_sram (
      .clk          (clk_lane),
      .scan_en      (scan_en),
      .chip_enable  (sram_enable),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (~write_data_n[128 * (k - FIRST_SRAM) +: 128]),
      .read_data    (sram_read_data[128 * (k - FIRST_SRAM) +: 128])
    );
  end

  // Capture the read data beside the SRAMs
  // The read data is valid for one clk_lane cycle only, so this register stays plain.
  always_ff @(posedge clk_flit) begin
    read_data <= sram_read_data;
  end

endmodule
