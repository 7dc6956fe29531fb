// Four-state reset check
`timescale 1ns/1ps
module reset_x_tb;

  // Run settings
  int lane_reset_cycles;
  int ring_reset_cycles;
  real check_ns;

  int errors;
  int reported;
  int lane_after;
  int ring_after;
  bit lane_settled;
  bit ring_settled;
  bit checking;
  int flit_rises;
  int dec_rises;

  // Ports
  logic clk_lane;
  logic rst_lane_n;
  logic [511:0] pipe_rx_data;
  logic [7:0] pipe_rx_valid;
  logic [7:0] pipe_rx_start_block;
  logic [7:0] pipe_rx_ordered_set;
  wire [1023:0] flit_data;
  wire flit_valid;
  wire flit_half;
  wire clk_flit_out;
  wire [15:0] acknak_data;
  wire acknak_valid;
  logic acknak_ready;
  wire clk_dec_out;
  logic clk_ring;
  logic rst_ring_n;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode;
  logic scan_en;
  logic [23:0] scan_in;
  wire [23:0] scan_out;

  chasm_frx dut (
    .clk_lane            (clk_lane),
    .rst_lane_n          (rst_lane_n),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_ordered_set (pipe_rx_ordered_set),
    .flit_data           (flit_data),
    .flit_valid          (flit_valid),
    .flit_half           (flit_half),
    .clk_flit_out        (clk_flit_out),
    .acknak_data         (acknak_data),
    .acknak_valid        (acknak_valid),
    .acknak_ready        (acknak_ready),
    .clk_dec_out         (clk_dec_out),
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_n),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Report one failure
  task automatic fail(input string message);
    errors++;
    if (reported < 20) begin
      reported++;
      $display("reset_x: %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Drive the inputs
  initial begin
    if (!$value$plusargs("lane_reset_cycles=%d", lane_reset_cycles))
      lane_reset_cycles = 16;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles))
      ring_reset_cycles = 8;
    if (!$value$plusargs("check_ns=%f", check_ns))
      check_ns = 500.0;

    clk_lane = 1'b0;
    clk_ring = 1'b0;
    rst_lane_n = 1'b0;
    rst_ring_n = 1'b0;
    pipe_rx_data = '0;
    pipe_rx_valid = '0;
    pipe_rx_start_block = '0;
    pipe_rx_ordered_set = '0;
    acknak_ready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset_x: rst_lane_n low for %0d clk_lane edges, rst_ring_n low for %0d clk_ring edges",
             lane_reset_cycles, ring_reset_cycles);
  end

  // Run clk_lane at 1 ns and clk_ring at 10 ns with an unrelated phase
  always #0.5 clk_lane = ~clk_lane;

  initial begin
    #2.37;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  // Release rst_lane_n after its rising edges, at a falling clk_lane edge
  // A length of 0 releases it before the first edge, so no flip-flop sees it.
  initial begin
    #0.1;
    if (lane_reset_cycles > 0) begin
      repeat (lane_reset_cycles)
        @(posedge clk_lane);
      @(negedge clk_lane);
    end
    rst_lane_n = 1'b1;
    $display("reset_x: %0.3f ns: rst_lane_n released", $realtime);
    lane_after = 0;
    while (lane_after < 29) begin
      @(posedge clk_lane);
      lane_after++;
    end
    lane_settled = 1'b1;
    $display("reset_x: %0.3f ns: clk_lane outputs checked from the 29th clk_lane edge", $realtime);
  end

  // Release rst_ring_n the same way
  initial begin
    #0.1;
    if (ring_reset_cycles > 0) begin
      repeat (ring_reset_cycles)
        @(posedge clk_ring);
      @(negedge clk_ring);
    end
    rst_ring_n = 1'b1;
    $display("reset_x: %0.3f ns: rst_ring_n released", $realtime);
    ring_after = 0;
    while (ring_after < 5) begin
      @(posedge clk_ring);
      ring_after++;
    end
    ring_settled = 1'b1;
    $display("reset_x: %0.3f ns: ring outputs checked from the 5th clk_ring edge", $realtime);
  end

  // Check that no transfer is presented, in reset or after it
  // The inputs carry no traffic, so neither valid may ever be high.
  always @(posedge flit_valid) begin
    if (!rst_lane_n)
      fail("flit_valid high while rst_lane_n is asserted");
    else
      fail("flit_valid high with no traffic");
  end

  always @(posedge acknak_valid) begin
    if (!rst_lane_n)
      fail("acknak_valid high while rst_lane_n is asserted");
    else
      fail("acknak_valid high with no traffic");
  end

  // Check a value for X or Z
  task automatic check_known(input string name, input logic [23:0] value, input int width);
    logic [23:0] mask;
    logic [23:0] bits;
    mask = (24'd1 << width) - 24'd1;
    bits = value & mask;
    if (^bits === 1'bx)
      fail($sformatf("%s is %b", name, bits));
  endtask

  // Sample the control outputs every 100 ps, away from the clock edges
  initial begin
    #0.05;
    forever begin
      #0.1;
      if (lane_settled) begin
        check_known("flit_valid", {23'd0, flit_valid}, 1);
        check_known("flit_half", {23'd0, flit_half}, 1);
        check_known("acknak_valid", {23'd0, acknak_valid}, 1);
        check_known("acknak_data", {8'd0, acknak_data}, 16);
        check_known("clk_flit_out", {23'd0, clk_flit_out}, 1);
        check_known("clk_dec_out", {23'd0, clk_dec_out}, 1);
        check_known("scan_out", scan_out, 24);
      end
      if (ring_settled) begin
        check_known("ring_out_valid", {23'd0, ring_out_valid}, 1);
        if (ring_out_valid !== 1'b0)
          check_known("ring_out_data", {8'd0, ring_out_data}, 16);
      end
    end
  end

  // Count the divided clocks while checking
  always @(posedge clk_flit_out) begin
    if (checking)
      flit_rises++;
  end

  always @(posedge clk_dec_out) begin
    if (checking)
      dec_rises++;
  end

  // Run the check window and report
  initial begin
    wait (lane_settled && ring_settled);
    checking = 1'b1;
    $display("reset_x: %0.3f ns: checking every control output for %0.0f ns", $realtime, check_ns);
    #(check_ns);
    checking = 1'b0;

    // Require running divided clocks, so that a stopped clock cannot pass as known
    $display("reset_x: clk_flit_out rose %0d times, clk_dec_out %0d times", flit_rises, dec_rises);
    if (flit_rises < int'(check_ns / 2.0) - 1)
      fail($sformatf("clk_flit_out rose %0d times in %0.0f ns", flit_rises, check_ns));
    if (dec_rises < int'(check_ns / 4.0) - 1)
      fail($sformatf("clk_dec_out rose %0d times in %0.0f ns", dec_rises, check_ns));

    if (errors == 0) begin
      $display("reset_x: PASS");
      $finish;
    end
    $display("reset_x: FAIL (%0d errors)", errors);
    $fatal(1, "reset_x: control outputs unknown or active after reset");
  end

  // Stop a run that never reaches its check window
  initial begin
    #5000;
    $display("reset_x: FAIL (check window never reached)");
    $fatal(1, "reset_x: timeout");
  end

endmodule
