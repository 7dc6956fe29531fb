// Clock region
module frx_clock_region (
  input  logic       clk_lane,
  input  logic       clk_ring,
  input  logic       rst_lane_n,
  input  logic       test_mode,
  input  logic [4:0] copy,
  input  logic       ring_request,

  output logic       lane_clock,
  output logic       flit_clock,
  output logic       dec_clock,
  output logic       flit_out_clock,
  output logic       dec_out_clock,
  output logic [1:0] phase,

  output logic       rst_lane,
  output logic       rst_flit,
  output logic       rst_dec,
  output logic       rst_ring
);

  logic       lane_enable;
  logic       lane_test;
  logic [4:0] local_copy;

  // Gate clk_lane through a held-high enable
  // The gate passes clk_lane while rst_lane_n is low, so that the held-high
  // register loads 1 even from a start at 0.
  assign lane_test = test_mode | ~rst_lane_n;

  frx_clock_gate u_lane_gate (
    .clk         (clk_lane),
    .enable      (lane_enable),
    .test_enable (lane_test),
    .gated_clk   (lane_clock)
  );

  frx_clock_hold u_lane_hold (
    .clk    (lane_clock),
    .enable (lane_enable)
  );

  // Take the enables beside the gates
  frx_clock_copy u_copy (
    .clk (lane_clock),
    .d   (copy),
    .q   (local_copy)
  );

  assign phase = local_copy[3:2];

  // Gate the divided clocks
  // A region leaves the gates that it does not use unconnected, and
  // synthesis removes them.
  frx_clock_gate u_flit_gate (
    .clk         (clk_lane),
    .enable      (local_copy[0]),
    .test_enable (test_mode),
    .gated_clk   (flit_clock)
  );

  frx_clock_gate u_dec_gate (
    .clk         (clk_lane),
    .enable      (local_copy[1]),
    .test_enable (test_mode),
    .gated_clk   (dec_clock)
  );

  // Gate the forwarded clocks beside their port registers
  frx_clock_gate u_flit_out_gate (
    .clk         (clk_lane),
    .enable      (local_copy[0]),
    .test_enable (test_mode),
    .gated_clk   (flit_out_clock)
  );

  frx_clock_gate u_dec_out_gate (
    .clk         (clk_lane),
    .enable      (local_copy[1]),
    .test_enable (test_mode),
    .gated_clk   (dec_out_clock)
  );

  // Launch each reset in its own domain
  always_ff @(posedge lane_clock) begin
    rst_lane <= local_copy[4];
  end

  always_ff @(posedge flit_clock) begin
    rst_flit <= local_copy[4];
  end

  always_ff @(posedge dec_clock) begin
    rst_dec <= local_copy[4];
  end

  always_ff @(posedge clk_ring) begin
    rst_ring <= ring_request;
  end

endmodule
