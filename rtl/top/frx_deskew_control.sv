// Deskew control
module frx_deskew_control (
  input  logic        clk_lane,
  input  logic        rst_lane,
  input  logic [1:0]  phase,
  input  logic [7:0]  site_clk_lane,
  input  logic [7:0]  site_rst_lane,
  input  logic [7:0]  lane_skp_seen,
  input  logic [7:0]  lane_skp_lost,
  input  logic [7:0]  deskew_timeout,
  output logic [7:0]  deskew_start_lane,
  output logic [7:0]  deskew_missing,
  output logic [15:0] deskew_timeouts
);

  localparam logic [7:0] TIMEOUT_MINIMUM = 8'd4;

  logic [7:0] reported;
  logic [7:0] lost;
  logic [7:0] events;
  logic [7:0] seen;
  logic [7:0] missed;
  logic [7:0] held_seen;
  logic [7:0] held_lost;
  logic       settled;
  logic       collecting;
  logic [7:0] elapsed;
  logic [7:0] timeout_limit;
  logic       second;
  logic [7:0] members;
  logic       complete;
  logic       expired;
  logic       expire_due;
  logic       busy;
  logic       ready;
  logic       pending;
  logic       request;
  logic       start_window;
  logic       start_next;
  logic       deskew_start;
  logic [7:0] start_lanes;
  logic [7:0] start_lanes_next;

  logic [7:0] seen_next;
  logic [7:0] missed_next;
  logic [7:0] held_seen_next;
  logic [7:0] held_lost_next;
  logic       collecting_next;
  logic [7:0] elapsed_next;

  // Capture the lane pulses at the boundary
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      reported <= '0;
      lost <= '0;
    end else begin
      reported <= lane_skp_seen;
      lost <= lane_skp_lost;
    end
  end

  assign timeout_limit = (deskew_timeout < TIMEOUT_MINIMUM) ? TIMEOUT_MINIMUM : deskew_timeout;

  // Sort the reports into this round and the next
  // A lane that lost the round's SKP takes part without a start, so its
  // next report, like any lane's second, belongs to the next SKP.
  assign events = reported | lost;
  assign second = |(events & (seen | missed)) | (|held_seen) | (|held_lost);
  assign members = second ? seen : (seen | reported);
  assign complete = &members;
  assign expired = expire_due & settled;

  // Compare the elapsed count with the timeout a cycle ahead
  // The comparison stays off the path from the reports to the start copies.
  // It holds for a round that goes on, and the round's first three cycles,
  // where the count was just restarted, are below every timeout.
  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      expire_due <= 1'b0;
    else
      expire_due <= {1'b0, elapsed} + 9'd1 >= {1'b0, timeout_limit};
  end

  // One start at a time
  // A round that is ready while the previous start is still on its way
  // waits for it, so that each start serves one round.
  assign busy = pending | deskew_start;
  assign ready = (collecting | (|events)) & (complete | expired | second) & ~busy;

  // Collect the reports from the first one on
  // Reports that end a round while its start waits are held for the next.
  always_comb begin
    seen_next = seen;
    missed_next = missed;
    held_seen_next = held_seen;
    held_lost_next = held_lost;
    collecting_next = collecting;
    elapsed_next = elapsed;
    if (ready & second) begin
      seen_next = reported | held_seen;
      missed_next = lost | held_lost;
      held_seen_next = '0;
      held_lost_next = '0;
      collecting_next = 1'b1;
      elapsed_next = 8'd1;
    end else if (ready) begin
      seen_next = '0;
      missed_next = '0;
      held_seen_next = '0;
      held_lost_next = '0;
      collecting_next = 1'b0;
      elapsed_next = '0;
    end else if (collecting | (|events)) begin
      if (second) begin
        held_seen_next = held_seen | reported;
        held_lost_next = held_lost | lost;
      end else begin
        seen_next = members;
        missed_next = missed | lost;
      end
      collecting_next = 1'b1;
      if (elapsed != 8'hFF)
        elapsed_next = elapsed + 8'd1;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      seen <= '0;
      missed <= '0;
      held_seen <= '0;
      held_lost <= '0;
      collecting <= 1'b0;
      elapsed <= '0;
      settled <= 1'b0;
    end else begin
      seen <= seen_next;
      missed <= missed_next;
      held_seen <= held_seen_next;
      held_lost <= held_lost_next;
      collecting <= collecting_next;
      elapsed <= elapsed_next;
      settled <= collecting_next & (elapsed_next >= 8'd3);
    end
  end

  // Record a forced start
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      deskew_missing <= '0;
      deskew_timeouts <= '0;
    end else if (ready & ~complete) begin
      deskew_missing <= ~members;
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

  // Start only the lanes that reported in the round
  assign start_lanes_next = ready ? members : start_lanes;

  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      start_lanes <= '0;
    else
      start_lanes <= start_lanes_next;
  end

  // Drive each lane from a copy at its site
  // The lanes read the start at clk_flit, so each copy sits in the lane's
  // own clock region. Its next value is start_next for the lanes of the
  // round, written as one sum of products: a ready round has no start
  // pending or high, so ready enters one term and selects nothing, and the
  // path from the reports to the copies is no deeper than to start_next.
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic start_copy;
    logic start_copy_next;

    assign start_copy_next = (ready & start_window & members[k])
                           | (pending & start_window & start_lanes[k])
                           | (deskew_start & (phase == 2'd2) & start_lanes[k]);

    always_ff @(posedge site_clk_lane[k]) begin
      if (site_rst_lane[k])
        start_copy <= 1'b0;
      else
        start_copy <= start_copy_next;
    end

    assign deskew_start_lane[k] = start_copy;
  end

endmodule
