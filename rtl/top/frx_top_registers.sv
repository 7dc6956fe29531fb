// Top register block
module frx_top_registers (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        clk_dec,
  input  logic        rst_dec,
  output logic [15:0] renak_timeout,
  input  logic [11:0] decision_status,
  input  logic [7:0]  occupancy,
  input  logic [15:0] flits_accepted,
  input  logic [15:0] flits_corrected,
  input  logic [15:0] fec_fails,
  input  logic [15:0] crc_fails,
  input  logic [15:0] duplicates,
  input  logic [15:0] cap_discards,
  input  logic [15:0] naks_sent,
  input  logic [15:0] unnumbered,
  input  logic [15:0] framing_errors,

  input  logic        clk_lane,
  input  logic        rst_lane,
  output logic [7:0]  deskew_timeout,
  input  logic [7:0]  deskew_missing,
  input  logic [15:0] deskew_timeouts
);

  localparam logic [3:0]  NODE_ID = 4'd8;
  localparam logic [15:0] TOP_ID = 16'hF6C0;
  localparam logic [15:0] RENAK_TIMEOUT_RESET = 16'h0100;
  localparam logic [7:0]  DESKEW_TIMEOUT_RESET = 8'h0A;

  localparam logic [7:0] ADDRESS_TOP_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RENAK_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDRESS_DESKEW_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDRESS_DECISION_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_DESKEW_MISSING = 8'h04;
  localparam logic [7:0] ADDRESS_OCCUPANCY = 8'h05;
  localparam logic [7:0] ADDRESS_FLITS_ACCEPTED = 8'h10;
  localparam logic [7:0] ADDRESS_FLITS_CORRECTED = 8'h11;
  localparam logic [7:0] ADDRESS_FEC_FAILS = 8'h12;
  localparam logic [7:0] ADDRESS_CRC_FAILS = 8'h13;
  localparam logic [7:0] ADDRESS_DUPLICATES = 8'h14;
  localparam logic [7:0] ADDRESS_CAP_DISCARDS = 8'h15;
  localparam logic [7:0] ADDRESS_NAKS_SENT = 8'h16;
  localparam logic [7:0] ADDRESS_DESKEW_TIMEOUTS = 8'h17;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h18;
  localparam logic [7:0] ADDRESS_UNNUMBERED = 8'h19;

  localparam int DEC_GROUP_WIDTH = 12 + 8 + 10 * 16;
  localparam int LANE_GROUP_WIDTH = 8 + 16 + 8;
  localparam logic [DEC_GROUP_WIDTH-1:0] DEC_GROUP_RESET = {RENAK_TIMEOUT_RESET, 164'd0};
  localparam logic [LANE_GROUP_WIDTH-1:0] LANE_GROUP_RESET = {DESKEW_TIMEOUT_RESET, 24'd0};

  logic [7:0]                  access_address;
  logic [15:0]                 read_data;
  logic                        write_ready;
  logic                        write_valid;
  logic [15:0]                 write_data;

  logic                        dec_in_reset;
  logic                        lane_in_reset;
  logic                        dec_copy_reset;
  logic                        dec_copy_valid;
  logic                        lane_copy_valid;
  logic                        lane_copy_reset;
  logic [DEC_GROUP_WIDTH-1:0]  dec_group;
  logic [DEC_GROUP_WIDTH-1:0]  dec_copy;
  logic [LANE_GROUP_WIDTH-1:0] lane_group;
  logic [LANE_GROUP_WIDTH-1:0] lane_copy;

  logic                        renak_write;
  logic                        renak_launch;
  logic                        renak_busy;
  logic                        renak_held;
  logic [15:0]                 renak_written;
  logic                        renak_crossing;
  logic                        renak_copy_seen;
  logic                        deskew_write;
  logic                        deskew_launch;
  logic                        deskew_busy;
  logic                        deskew_held;
  logic [7:0]                  deskew_written;
  logic                        deskew_crossing;
  logic                        deskew_copy_seen;
  logic                        control_busy;

  // Ring node
  frx_ring_node u_node (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .node_id        (NODE_ID),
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

  // Bring the datapath resets to the ring
  frx_sync #(.WIDTH(2)) u_reset_sync (
    .clk (clk_ring),
    .d   ({rst_dec, rst_lane}),
    .q   ({dec_in_reset, lane_in_reset})
  );

  // Copy the clk_dec counters and control
  assign dec_group = {
    renak_timeout,
    framing_errors,
    unnumbered,
    naks_sent,
    cap_discards,
    duplicates,
    crc_fails,
    fec_fails,
    flits_corrected,
    flits_accepted,
    occupancy,
    decision_status
  };

  // Clear the copy while its domain is in reset, so that reads return the reset values
  // The copy goes on while rst_ring is high, so that the first read after a
  // ring reset finds a recent copy.
  assign dec_copy_reset = dec_in_reset;

  frx_handshake #(.WIDTH(DEC_GROUP_WIDTH), .RESET_VALUE(DEC_GROUP_RESET)) u_dec_snapshot (
    .src_clk   (clk_dec),
    .src_rst   (rst_dec),
    .src_valid (1'b1),
    .src_data  (dec_group),
    .src_taken (),
    .src_busy  (),
    .dst_clk   (clk_ring),
    .dst_rst   (dec_copy_reset),
    .dst_valid (dec_copy_valid),
    .dst_data  (dec_copy)
  );

  // Copy the clk_lane counters and control
  assign lane_group = {deskew_timeout, deskew_timeouts, deskew_missing};

  assign lane_copy_reset = lane_in_reset;

  frx_handshake #(.WIDTH(LANE_GROUP_WIDTH), .RESET_VALUE(LANE_GROUP_RESET)) u_lane_snapshot (
    .src_clk   (clk_lane),
    .src_rst   (rst_lane),
    .src_valid (1'b1),
    .src_data  (lane_group),
    .src_taken (),
    .src_busy  (),
    .dst_clk   (clk_ring),
    .dst_rst   (lane_copy_reset),
    .dst_valid (lane_copy_valid),
    .dst_data  (lane_copy)
  );

  // Serve control writes
  assign renak_write = write_valid & (access_address == ADDRESS_RENAK_TIMEOUT);
  assign deskew_write = write_valid & (access_address == ADDRESS_DESKEW_TIMEOUT);
  assign control_busy = renak_busy | deskew_busy;

  always_comb begin
    case (access_address)
      ADDRESS_RENAK_TIMEOUT:
        write_ready = ~control_busy & ~dec_in_reset;
      ADDRESS_DESKEW_TIMEOUT:
        write_ready = ~control_busy & ~lane_in_reset;
      default:
        write_ready = 1'b1;
    endcase
  end

  // Carry the controls to their domains
  frx_control_crossing #(.WIDTH(16), .RESET_VALUE(RENAK_TIMEOUT_RESET), .SOURCE_CHECK(1'b1)) u_renak_control (
    .ring_clk          (clk_ring),
    .ring_rst          (rst_ring),
    .write             (renak_write),
    .write_data        (write_data),
    .datapath_in_reset (dec_in_reset),
    .launch            (renak_launch),
    .busy              (renak_busy),
    .held              (renak_held),
    .written           (renak_written),
    .datapath_clk      (clk_dec),
    .datapath_rst      (rst_dec),
    .datapath_valid    (),
    .datapath_data     (renak_timeout)
  );

  frx_control_crossing #(.WIDTH(8), .RESET_VALUE(DESKEW_TIMEOUT_RESET), .SOURCE_CHECK(1'b1)) u_deskew_control (
    .ring_clk          (clk_ring),
    .ring_rst          (rst_ring),
    .write             (deskew_write),
    .write_data        (write_data[7:0]),
    .datapath_in_reset (lane_in_reset),
    .launch            (deskew_launch),
    .busy              (deskew_busy),
    .held              (deskew_held),
    .written           (deskew_written),
    .datapath_clk      (clk_lane),
    .datapath_rst      (rst_lane),
    .datapath_valid    (),
    .datapath_data     (deskew_timeout)
  );

  // Show a written control until its domain's own value is in the copy
  // The first copy that completes after the write has crossed may have been
  // taken before the write was applied, so the second one is awaited. A
  // datapath reset that clears the control ends the wait, so that reads
  // return the cleared copy.
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      renak_crossing <= 1'b0;
      renak_copy_seen <= 1'b0;
    end else if (renak_launch) begin
      renak_crossing <= 1'b1;
      renak_copy_seen <= 1'b0;
    end else if (dec_in_reset & ~renak_held) begin
      renak_crossing <= 1'b0;
    end else if (renak_crossing & ~renak_busy & dec_copy_valid) begin
      renak_crossing <= ~renak_copy_seen;
      renak_copy_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      deskew_crossing <= 1'b0;
      deskew_copy_seen <= 1'b0;
    end else if (deskew_launch) begin
      deskew_crossing <= 1'b1;
      deskew_copy_seen <= 1'b0;
    end else if (lane_in_reset & ~deskew_held) begin
      deskew_crossing <= 1'b0;
    end else if (deskew_crossing & ~deskew_busy & lane_copy_valid) begin
      deskew_crossing <= ~deskew_copy_seen;
      deskew_copy_seen <= 1'b1;
    end
  end

  // Read the registers
  always_comb begin
    case (access_address)
      ADDRESS_TOP_ID:          read_data = TOP_ID;
      ADDRESS_RENAK_TIMEOUT:   read_data = renak_held | renak_crossing ? renak_written : dec_copy[179:164];
      ADDRESS_DESKEW_TIMEOUT:  read_data = {8'h00, deskew_held | deskew_crossing ? deskew_written : lane_copy[31:24]};
      ADDRESS_DECISION_STATUS: read_data = {4'h0, dec_copy[11:0]};
      ADDRESS_DESKEW_MISSING:  read_data = {8'h00, lane_copy[7:0]};
      ADDRESS_OCCUPANCY:       read_data = {8'h00, dec_copy[19:12]};
      ADDRESS_FLITS_ACCEPTED:  read_data = dec_copy[35:20];
      ADDRESS_FLITS_CORRECTED: read_data = dec_copy[51:36];
      ADDRESS_FEC_FAILS:       read_data = dec_copy[67:52];
      ADDRESS_CRC_FAILS:       read_data = dec_copy[83:68];
      ADDRESS_DUPLICATES:      read_data = dec_copy[99:84];
      ADDRESS_CAP_DISCARDS:    read_data = dec_copy[115:100];
      ADDRESS_NAKS_SENT:       read_data = dec_copy[131:116];
      ADDRESS_UNNUMBERED:      read_data = dec_copy[147:132];
      ADDRESS_FRAMING_ERRORS:  read_data = dec_copy[163:148];
      ADDRESS_DESKEW_TIMEOUTS: read_data = lane_copy[23:8];
      default:                 read_data = 16'h0000;
    endcase
  end

endmodule
