// Control write crossing
module frx_control_crossing #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit SOURCE_CHECK = 1'b0
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             datapath_in_reset,
  output logic             launch,
  output logic             busy,
  output logic             held,
  output logic [WIDTH-1:0] written,

  input  logic             datapath_clk,
  input  logic             datapath_rst,
  output logic             datapath_valid,
  output logic [WIDTH-1:0] datapath_data
);

  // A datapath reset reaches the datapath registers within 12 clk_lane
  // cycles of rst_lane_n falling (synchronizer, sequencer, two copy stages,
  // a started realignment and the launch register), and the ring side
  // through two more clk_ring stages. A fall up to one clk_ring cycle before
  // a crossing completes is therefore seen within the third clk_ring cycle
  // after it, and the guard's fifth cycle leaves one for the synchronizer
  // and one for the fall's own cycle.
  localparam int GUARD_CYCLES = 5;

  logic       resend;
  logic       crossing_busy;
  logic       crossing_busy_last;
  logic       pending;
  logic [2:0] guard;
  logic       reapply;

  // Send a write, or send it again once the datapath leaves a reset that
  // fell while it crossed
  assign resend = reapply & ~datapath_in_reset & ~crossing_busy;
  assign launch = write | resend;

  frx_handshake #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .SOURCE_CHECK(SOURCE_CHECK)) u_crossing (
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_valid (launch),
    .src_data  (write ? write_data : written),
    .src_taken (),
    .src_busy  (crossing_busy),
    .dst_clk   (datapath_clk),
    .dst_rst   (datapath_rst),
    .dst_valid (datapath_valid),
    .dst_data  (datapath_data)
  );

  // Follow the crossing, and a guard after it
  // A datapath reset seen while the write crosses, or within the guard after
  // it completes, may have cleared the value that the datapath took, so the
  // write is held and sent again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      crossing_busy_last <= 1'b0;
      pending <= 1'b0;
      written <= RESET_VALUE;
      guard <= '0;
      reapply <= 1'b0;
    end else begin
      crossing_busy_last <= crossing_busy;
      if (write) begin
        pending <= 1'b1;
        written <= write_data;
        guard <= '0;
        reapply <= 1'b0;
      end else if (resend) begin
        pending <= 1'b1;
        guard <= '0;
        reapply <= 1'b0;
      end else begin
        if (datapath_in_reset && (pending || guard != '0))
          reapply <= 1'b1;
        if (pending && crossing_busy_last && !crossing_busy) begin
          pending <= 1'b0;
          guard <= 3'(GUARD_CYCLES);
        end else if (guard != '0) begin
          guard <= guard - 3'd1;
        end
      end
    end
  end

  assign busy = crossing_busy | pending | reapply;
  assign held = pending | reapply | (datapath_in_reset & (guard != '0));

endmodule
