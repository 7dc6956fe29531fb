// Deskew control
module frx_deskew_control (
  input  logic        clk_lane,
  input  logic        rst_lane,
  input  logic [1:0]  phase,
  input  logic [7:0]  site_clk_lane,
  input  logic [7:0]  site_rst_lane,
  input  logic [7:0]  lane_skp_seen,
  input  logic [7:0]  deskew_timeout,
  output logic [7:0]  deskew_start_lane,
  output logic [7:0]  deskew_missing,
  output logic [15:0] deskew_timeouts
);

  localparam logic [7:0] TIMEOUT_MINIMUM = 8'd4;

  logic [7:0] reported;
  logic [7:0] seen;
  logic       collecting;
  logic [7:0] elapsed;
  logic [7:0] timeout_limit;
  logic       complete;
  logic       expired;
  logic       ready;
  logic       pending;
  logic       request;
  logic       start_window;
  logic       start_next;
  logic       deskew_start;

  // Capture the lane pulses at the boundary
  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      reported <= '0;
    else
      reported <= lane_skp_seen;
  end

  assign timeout_limit = (deskew_timeout < TIMEOUT_MINIMUM) ? TIMEOUT_MINIMUM : deskew_timeout;

  assign complete = &(seen | reported);
  assign expired = collecting & (elapsed >= timeout_limit);
  assign ready = (collecting | (|reported)) & (complete | expired);

  // Collect the reports from the first one on
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      seen <= '0;
      collecting <= 1'b0;
      elapsed <= '0;
    end else if (ready) begin
      seen <= '0;
      collecting <= 1'b0;
      elapsed <= '0;
    end else if (collecting | (|reported)) begin
      seen <= seen | reported;
      collecting <= 1'b1;
      elapsed <= elapsed + 8'd1;
    end
  end

  // Record a forced start
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      deskew_missing <= '0;
      deskew_timeouts <= '0;
    end else if (ready & ~complete) begin
      deskew_missing <= ~(seen | reported);
      deskew_timeouts <= deskew_timeouts + 16'd1;
    end
  end

  // Start in the cycles that end at the next clk_dec edge
  // The start is raised at an edge that begins phase 2, or phase 3 when the
  // request comes too late for phase 2, and falls at the clk_dec edge.
  assign request = ready | pending;
  assign start_window = (phase == 2'd1) | (phase == 2'd2);
  assign start_next = (request & start_window) | (deskew_start & (phase == 2'd2));

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      pending <= 1'b0;
      deskew_start <= 1'b0;
    end else begin
      pending <= request & ~start_window;
      deskew_start <= start_next;
    end
  end

  // Drive each lane from a copy at its site
  // The lanes read the start at clk_flit, so each copy sits in the lane's
  // own clock region and is loaded from the same next value.
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic start_copy;

    always_ff @(posedge site_clk_lane[k]) begin
      if (site_rst_lane[k])
        start_copy <= 1'b0;
      else
        start_copy <= start_next;
    end

    assign deskew_start_lane[k] = start_copy;
  end

endmodule
