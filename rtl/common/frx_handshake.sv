// Four-phase bus crossing
module frx_handshake #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit SOURCE_CHECK = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_taken,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held_data;
  logic             start;
  logic             source_running;
  logic             capture;

  // Source side
  frx_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign start = src_valid & ~request & ~acknowledge_synced;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      src_taken <= 1'b0;
    end else begin
      src_taken <= start;
      if (start)
        request <= 1'b1;
      else if (acknowledge_synced)
        request <= 1'b0;
    end
  end

  // Hold the bus from the offer until the acknowledge has fallen
  always_ff @(posedge src_clk) begin
    if (start & ~src_rst)
      held_data <= src_data;
  end

  assign src_busy = request | acknowledge_synced;

  // Destination side
  frx_sync #(.WIDTH(1)) u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_synced)
  );

  // Wait for the source to run out of reset
  // Until its own reset has acted, a source can raise requests from its
  // power-up state, for three of its cycles at most. A toggle that the source
  // drives only out of reset is counted, and requests are taken once four
  // toggles have been seen since the destination's reset. A request from
  // before then waits, or has been taken down by the source's reset.
  if (SOURCE_CHECK) begin : g_source_check
    logic       toggle;
    logic       toggle_synced;
    logic       toggle_last;
    logic [2:0] toggles_seen;

    always_ff @(posedge src_clk) begin
      if (src_rst)
        toggle <= 1'b0;
      else
        toggle <= ~toggle;
    end

    frx_sync #(.WIDTH(1)) u_toggle_sync (
      .clk (dst_clk),
      .d   (toggle),
      .q   (toggle_synced)
    );

    always_ff @(posedge dst_clk) begin
      toggle_last <= toggle_synced;
      if (dst_rst)
        toggles_seen <= '0;
      else if (toggle_synced != toggle_last && !source_running)
        toggles_seen <= toggles_seen + 3'd1;
    end

    assign source_running = toggles_seen == 3'd4;
  end else begin : g_no_source_check
    assign source_running = 1'b1;
  end

  assign capture = request_synced & ~acknowledge & source_running;

  // Keep an acknowledge that is already high through a reset until the
  // request falls. Dropping it early would let the source start again while
  // the old request is still in the synchronizer.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= acknowledge & request_synced;
      dst_valid <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      acknowledge <= acknowledge ? request_synced : capture;
      dst_valid <= capture;
      if (capture)
        dst_data <= held_data;
    end
  end

endmodule
