// Scan shift testbench
`timescale 1ns/1ps

// Scan flops with a clock-to-output delay
// The cells have no delays in this simulation, so a flop behind a clock gate
// or buffer would see its neighbour's new output on the same edge. The delay
// keeps every flop's output stable until all clock edges have been seen.
module scan_shift_flop_x1 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module scan_shift_flop_x2 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;
  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module scan_shift_flop_x3 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;
  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module scan_shift_flop_x4 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;
  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MOST_CYCLES = 4096;
  localparam int CHECKED_BITS = 64;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MOST_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state [CHAINS];

  // Shift clocks at 100 MHz, every clock from one source
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  chasm_frx dut (
    .clk_lane            (clk),
    .rst_lane_n          (1'b1),
    .pipe_rx_data        (512'd0),
    .pipe_rx_valid       (8'd0),
    .pipe_rx_start_block (8'd0),
    .pipe_rx_ordered_set (8'd0),
    .acknak_ready        (1'b0),
    .clk_ring            (clk),
    .rst_ring_n          (1'b1),
    .ring_in_data        (16'd0),
    .ring_in_valid       (1'b0),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`else
  frx_lane dut (
    .pipe_rx_data        (64'd0),
    .pipe_rx_valid       (1'b0),
    .pipe_rx_start_block (1'b0),
    .pipe_rx_ordered_set (1'b0),
    .lane_index          (3'd0),
    .deskew_start        (1'b0),
    .clk_lane            (clk),
    .clk_flit            (clk),
    .clk_ring            (clk),
    .rst_lane            (1'b0),
    .rst_flit            (1'b0),
    .rst_ring            (1'b0),
    .ring_in_data        (16'd0),
    .ring_in_valid       (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );
`endif

  // Return the next bit of a chain's pattern
  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    string chains_file;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    int cycles;
    int failed;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_shift: FAIL (no +chains file)");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL (cannot read %s)", chains_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $display("scan_shift: FAIL (chain %0d in %s, the design has %0d)", index, chains_file, CHAINS);
        $finish;
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
    end
    $fclose(file);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan_shift: FAIL (no length for chain %0d)", chain);
        $finish;
      end
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end
    if (cycles > MOST_CYCLES) begin
      $display("scan_shift: FAIL (chains of %0d cycles, the bench holds %0d)", cycles, MOST_CYCLES);
      $finish;
    end
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, cycles);
    $fflush();

    // Shift a pattern into every chain and compare what leaves it
    // After n rising edges the last of L flops holds the bit sent before
    // edge n - L + 1, inverted once for each inverting stage.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && checked[chain] < CHECKED_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("scan_shift: chain %0d: scan_out is %b after %0d cycles, expected %b",
                       chain, scan_out[chain], cycle, sent[chain][cycle - length[chain]] ^ inverted[chain]);
            end
            mismatches[chain]++;
          end
        end
        if (cycle < cycles) begin
          sent[chain][cycle] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle];
        end
      end
      if (cycle > 0 && cycle % 256 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (inverted[chain]) begin
        $display("scan_shift: chain %0d: %0d flip-flops, inverted, %0d bits checked, %0d wrong",
                 chain, length[chain], checked[chain], mismatches[chain]);
      end else begin
        $display("scan_shift: chain %0d: %0d flip-flops, true, %0d bits checked, %0d wrong",
                 chain, length[chain], checked[chain], mismatches[chain]);
      end
      if (mismatches[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL (%0d of %0d chains)", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS (%0d chains)", CHAINS);
    end
    $finish;
  end

endmodule
