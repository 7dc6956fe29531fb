// Clock entry
module frx_clock_entry #(
  parameter int REGIONS = 14
) (
  input  logic                    clk_lane,
  input  logic                    clk_ring,
  input  logic                    rst_lane_n,
  input  logic                    rst_ring_n,
  input  logic                    test_mode,
  output logic [REGIONS-1:0][4:0] copy,
  output logic                    ring_request
);

  logic       lane_enable;
  logic       lane_test;
  logic       entry_clock;
  logic       realign;
  logic       hold;
  logic [1:0] count;
  logic       flit_enable;
  logic       dec_enable;

  // Gate the entry's own clock
  // The gate passes clk_lane while rst_lane_n is low, so that the held-high
  // register loads 1 even from a start at 0.
  assign lane_test = test_mode | ~rst_lane_n;

  frx_clock_gate u_lane_gate (
    .clk         (clk_lane),
    .enable      (lane_enable),
    .test_enable (lane_test),
    .gated_clk   (entry_clock)
  );

  frx_clock_hold u_lane_hold (
    .clk    (entry_clock),
    .enable (lane_enable)
  );

  // Sequence the resets
  frx_reset_control u_reset_control (
    .clk_lane     (entry_clock),
    .clk_ring     (clk_ring),
    .rst_lane_n   (rst_lane_n),
    .rst_ring_n   (rst_ring_n),
    .test_mode    (test_mode),
    .realign      (realign),
    .hold         (hold),
    .ring_request (ring_request)
  );

  // Count clk_lane cycles within a clk_dec period
  // The counter has no reset and keeps running in reset. While realign is
  // high both enables stay low, and both rise at the first edge after it.
  always_ff @(posedge entry_clock) begin
    if (realign) begin
      count <= 2'd2;
      flit_enable <= 1'b0;
      dec_enable <= 1'b0;
    end else begin
      count <= count + 2'd1;
      flit_enable <= ~count[0];
      dec_enable <= (count == 2'd2);
    end
  end

  // Send one copy to each region
  for (genvar i = 0; i < REGIONS; i++) begin : g_copy
    frx_clock_copy u_copy (
      .clk (entry_clock),
      .d   ({hold, count, dec_enable, flit_enable}),
      .q   (copy[i])
    );
  end

endmodule
