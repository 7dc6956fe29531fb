// Reset synchronizers and sequencing
module frx_reset_control (
  input  logic clk_lane,
  input  logic clk_ring,
  input  logic rst_lane_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic realign,
  output logic hold,
  output logic ring_request
);

  localparam int REALIGN_CYCLES = 4;
  localparam int RELEASE_CYCLES = 21;

  logic       bypass;
  logic       lane_synced_n;
  logic       ring_synced_n;
  logic       lane_request;
  logic       realigning;
  logic [4:0] release_count;

  // Synchronize the reset ports
  frx_sync #(.WIDTH(1)) u_lane_sync (
    .clk (clk_lane),
    .d   (rst_lane_n),
    .q   (lane_synced_n)
  );

  frx_sync #(.WIDTH(1)) u_ring_sync (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (ring_synced_n)
  );

  // Bypass the synchronizers in test mode
  // test_mode passes a named buffer, so that the scan_shift constraints can
  // set the bypass at its output and leave the clock gates' test inputs free.
  BUFx2_ASAP7_75t_R u_test_buffer (
    .Y (bypass),
    .A (test_mode)
  );

  assign lane_request = bypass ? ~rst_lane_n : ~lane_synced_n;
  assign ring_request = bypass ? ~rst_ring_n : ~ring_synced_n;

  // Note a realignment in progress
  // An unknown count in four-state simulation matches no item, so that a
  // known request clears it.
  always_comb begin
    case (release_count)
      5'd1, 5'd2, 5'd3: realigning = 1'b1;
      default:          realigning = 1'b0;
    endcase
  end

  // Sequence the release
  // A realignment that has started runs its four cycles even if the request
  // rises again, so that no divided-clock interval is cut short.
  always_ff @(posedge clk_lane) begin
    if (lane_request & ~realigning) begin
      release_count <= 5'd0;
      realign <= 1'b0;
      hold <= 1'b1;
    end else begin
      if (release_count != 5'(RELEASE_CYCLES))
        release_count <= release_count + 5'd1;
      realign <= (release_count < 5'(REALIGN_CYCLES));
      hold <= (release_count < 5'(RELEASE_CYCLES));
    end
  end

endmodule
