// Lane registers and ring node
module frx_lane_registers
  import frx_lane_pkg::*;
(
  input  logic        clk_lane,
  input  logic        rst_lane,
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic [2:0]  lane_index,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        skp_seen,
  input  logic        os_dropped,
  input  logic        overflow_event,
  input  logic        aligned,
  input  logic        overflow,
  output logic        descramble_disable
);

  logic [15:0] skp_count;
  logic [15:0] os_dropped_count;
  logic [15:0] overflow_count;

  logic        control_valid;
  logic        control_data;

  logic [47:0] counter_copy;
  logic        counter_copy_valid;
  logic        counters_present;
  logic [15:0] skp_count_ring;
  logic [15:0] os_dropped_ring;
  logic [15:0] overflow_count_ring;

  logic [3:0]  status_ring;
  logic        lane_reset_ring;
  logic        control_ring;
  logic        overflow_ring;
  logic        aligned_ring;

  logic [7:0]  access_address;
  logic [15:0] read_data;
  logic        write_ready;
  logic        write_valid;
  logic [15:0] write_data;

  logic        control_write;
  logic        control_busy;
  logic        control_held;
  logic        control_value;
  logic        control_read;

  // count lane events
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      skp_count <= '0;
      os_dropped_count <= '0;
      overflow_count <= '0;
    end else begin
      if (skp_seen)
        skp_count <= skp_count + 16'd1;
      if (os_dropped)
        os_dropped_count <= os_dropped_count + 16'd1;
      if (overflow_event)
        overflow_count <= overflow_count + 16'd1;
    end
  end

  // apply LANE_CONTROL writes
  always_ff @(posedge clk_lane) begin
    if (rst_lane)
      descramble_disable <= 1'b0;
    else if (control_valid)
      descramble_disable <= control_data;
  end

  // Copy counters to the ring continuously
  // The copy goes on while rst_ring is high, so that the first read after a
  // ring reset finds a recent copy.
  frx_handshake #(.WIDTH(48)) u_counter_crossing (
    .src_clk   (clk_lane),
    .src_rst   (rst_lane),
    .src_valid (1'b1),
    .src_data  ({overflow_count, os_dropped_count, skp_count}),
    .src_taken (),
    .src_busy  (),
    .dst_clk   (clk_ring),
    .dst_rst   (lane_reset_ring),
    .dst_valid (counter_copy_valid),
    .dst_data  (counter_copy)
  );

  // synchronize status, control and lane reset
  frx_sync #(.WIDTH(4)) u_status_sync (
    .clk (clk_ring),
    .d   ({rst_lane, descramble_disable, overflow, aligned}),
    .q   (status_ring)
  );

  assign lane_reset_ring = status_ring[3];
  assign control_ring = status_ring[2];
  assign overflow_ring = status_ring[1];
  assign aligned_ring = status_ring[0];

  // A copy taken before a lane reset is hidden until the next arrives, so
  // reads during and after the reset return the reset values.
  always_ff @(posedge clk_ring) begin
    if (lane_reset_ring)
      counters_present <= 1'b0;
    else if (counter_copy_valid)
      counters_present <= 1'b1;
  end

  assign skp_count_ring = counter_copy[15:0] & {16{counters_present}};
  assign os_dropped_ring = counter_copy[31:16] & {16{counters_present}};
  assign overflow_count_ring = counter_copy[47:32] & {16{counters_present}};

  // ring node
  frx_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .node_id        ({1'b0, lane_index}),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .access_address (access_address),
    .read_data      (read_data),
    .write_ready    (write_ready),
    .write_valid    (write_valid),
    .write_data     (write_data)
  );

  // Send LANE_CONTROL writes to clk_lane
  // A read returns the written value while it crosses, and while it is held
  // across a lane reset, and the lane's own value after that.
  assign control_write = write_valid && access_address == ADDRESS_LANE_CONTROL;

  frx_control_crossing #(.WIDTH(1), .SOURCE_CHECK(1'b1)) u_control_crossing (
    .ring_clk          (clk_ring),
    .ring_rst          (rst_ring),
    .write             (control_write),
    .write_data        (write_data[0]),
    .datapath_in_reset (lane_reset_ring),
    .launch            (),
    .busy              (control_busy),
    .held              (control_held),
    .written           (control_value),
    .datapath_clk      (clk_lane),
    .datapath_rst      (rst_lane),
    .datapath_valid    (control_valid),
    .datapath_data     (control_data)
  );

  assign control_read = control_held ? control_value : control_ring;

  // refuse control writes while busy or in lane reset
  assign write_ready = access_address != ADDRESS_LANE_CONTROL || !(control_busy || lane_reset_ring);

  // select read data
  always_comb begin
    case (access_address)
      ADDRESS_LANE_ID:
        read_data = {13'd0, lane_index};
      ADDRESS_LANE_STATUS:
        read_data = {14'd0, overflow_ring, aligned_ring};
      ADDRESS_LANE_CONTROL:
        read_data = {15'd0, control_read};
      ADDRESS_SKP_COUNT:
        read_data = skp_count_ring;
      ADDRESS_OS_DROPPED:
        read_data = os_dropped_ring;
      ADDRESS_FIFO_OVERFLOWS:
        read_data = overflow_count_ring;
      default:
        read_data = 16'd0;
    endcase
  end

endmodule
