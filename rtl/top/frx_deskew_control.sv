// Deskew control
module frx_deskew_control (
  input  logic        clk_lane,
  input  logic        rst_lane,
  input  logic [1:0]  phase,
  input  logic [7:0]  site_clk_lane,
  input  logic [7:0]  site_rst_lane,
  input  logic [7:0]  lane_skp_seen,
  input  logic        lanes_active,
  input  logic [7:0]  deskew_timeout,
  output logic [7:0]  deskew_start_lane,
  output logic [7:0]  deskew_missing,
  output logic [15:0] deskew_timeouts
);

  localparam logic [7:0] TIMEOUT_MINIMUM = 8'd4;
  localparam logic [3:0] OFFSET_LIMIT = 4'd9;
  localparam logic [8:0] LATE_MARGIN = 9'd5;
  localparam logic [5:0] IDLE_LIMIT = 6'd32;

  logic [7:0] reported;
  logic [7:0] seen;
  logic [7:0] held;
  logic [7:0] late_mask;
  logic [7:0] late;
  logic       settled;
  logic       opened;
  logic [7:0] opened_lanes;
  logic       collecting;
  logic [7:0] elapsed;
  logic [7:0] timeout_limit;
  logic [7:0] current;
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

  logic [3:0] offset [8];
  logic [3:0] arrival [8];
  logic       offsets_known;
  logic [1:0] misses;
  logic       active;
  logic [5:0] idle;
  logic [3:0] base;
  logic [3:0] opened_base;
  logic [9:0] base_found;
  logic [7:0] seen_next;
  logic [7:0] held_next;
  logic       collecting_next;
  logic [7:0] elapsed_next;
  logic [3:0] learned [8];
  logic       learned_fit;
  logic       known_next;

  // Capture the lane pulses at the boundary
  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      reported <= '0;
    else
      reported <= lane_skp_seen;
  end

  assign timeout_limit = (deskew_timeout < TIMEOUT_MINIMUM) ? TIMEOUT_MINIMUM : deskew_timeout;

  // Sort the reports into this round and the next
  // A lane that reports again has seen the next SKP. So has a lane whose
  // report comes well after its offset in the last complete round, which
  // tells a leading lane's next SKP from a late lane's current one.
  assign current = reported & ~late;
  assign second = |(reported & (seen | late)) | (|held);
  assign members = second ? seen : (seen | current);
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
  assign ready = (collecting | (|reported)) & (complete | expired | second) & ~busy;

  // Collect the reports from the first one on
  // Reports that end a round while its start waits are held for the next.
  always_comb begin
    seen_next = seen;
    held_next = held;
    collecting_next = collecting;
    elapsed_next = elapsed;
    if (ready & second) begin
      seen_next = reported | held;
      held_next = '0;
      collecting_next = 1'b1;
      elapsed_next = 8'd1;
    end else if (ready) begin
      seen_next = '0;
      held_next = '0;
      collecting_next = 1'b0;
      elapsed_next = '0;
    end else if (collecting | (|reported)) begin
      if (second)
        held_next = held | reported;
      else
        seen_next = members;
      collecting_next = 1'b1;
      if (elapsed != 8'hFF)
        elapsed_next = elapsed + 8'd1;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      seen <= '0;
      held <= '0;
      collecting <= 1'b0;
      elapsed <= '0;
      settled <= 1'b0;
    end else begin
      seen <= seen_next;
      held <= held_next;
      collecting <= collecting_next;
      elapsed <= elapsed_next;
      settled <= collecting_next & (elapsed_next >= 8'd3);
    end
  end

  // Take the opening lanes' earliest offset as the round's base
  // The base and the late mask settle over the round's first cycles, off
  // the path from the reports to the start copies. A report of a next SKP
  // comes at least 4 cycles into a round, and the mask is used from the
  // third.
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      opened <= 1'b0;
      opened_lanes <= '0;
    end else begin
      opened <= collecting_next & (~collecting | (ready & second));
      opened_lanes <= reported | held;
    end
  end

  always_comb begin
    for (int value = 0; value < 10; value++) begin
      base_found[value] = 1'b0;
      for (int lane = 0; lane < 8; lane++)
        base_found[value] = base_found[value] | (opened_lanes[lane] & (offset[lane] == 4'(value)));
    end
    opened_base = OFFSET_LIMIT;
    for (int value = 9; value >= 0; value--)
      if (base_found[value])
        opened_base = 4'(value);
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      base <= '0;
    else if (opened)
      base <= opened_base;
  end

  // Mark the lanes whose report would be of the next SKP
  // The mask lags the elapsed count by one cycle, so the margin is one less.
  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      late_mask <= '0;
    else
      for (int lane = 0; lane < 8; lane++)
        late_mask[lane] <= offsets_known
                         & ({1'b0, elapsed} + {5'd0, base} >= {5'd0, offset[lane]} + LATE_MARGIN);
  end

  assign late = late_mask & {8{settled}};

  // Record each lane's arrival within the round
  always_ff @(posedge clk_lane) begin
    for (int lane = 0; lane < 8; lane++)
      if (rst_lane)
        arrival[lane] <= '0;
      else if (ready & second)
        arrival[lane] <= '0;
      else if (current[lane] & ~seen[lane])
        arrival[lane] <= (elapsed > 8'd15) ? 4'd15 : elapsed[3:0];
  end

  // Learn the offsets from a complete round
  always_comb begin
    learned_fit = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      learned[lane] = seen[lane] ? arrival[lane] : ((elapsed > 8'd15) ? 4'd15 : elapsed[3:0]);
      if (learned[lane] > OFFSET_LIMIT)
        learned_fit = 1'b0;
    end
  end

  // Forget the offsets after two incomplete rounds in a row or a pause
  // Skew can change while the traffic pauses, and stale offsets would take
  // a lane's current SKP for its next.
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      active <= 1'b0;
      idle <= '0;
    end else begin
      active <= lanes_active;
      if (active)
        idle <= '0;
      else if (idle != IDLE_LIMIT)
        idle <= idle + 6'd1;
    end
  end

  assign known_next = (ready & complete) ? learned_fit
                    : (ready & (misses == 2'd1)) ? 1'b0
                    : offsets_known;

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      offsets_known <= 1'b0;
      misses <= '0;
    end else begin
      offsets_known <= known_next & (idle != IDLE_LIMIT);
      if (ready & complete)
        misses <= '0;
      else if (ready & (misses != 2'd2))
        misses <= misses + 2'd1;
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int lane = 0; lane < 8; lane++)
      if (rst_lane)
        offset[lane] <= '0;
      else if (ready & complete)
        offset[lane] <= learned[lane];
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
