// Ack/NAK port
module frx_acknak_port
  import frx_pkg::*;
(
  input  logic        clk_dec,
  input  logic        rst_dec,

  input  logic        nak_request,
  input  logic [9:0]  nak_number,
  output logic        nak_taken,
  input  logic [9:0]  expected,
  input  logic        ack_request,
  output logic        ack_waiting,
  output logic        ack_loaded,

  output logic [15:0] acknak_data,
  output logic        acknak_valid,
  input  logic        acknak_ready,

  output logic [15:0] naks_sent
);

  logic ack_pending;
  logic ack_wanted;
  logic port_free;
  logic ack_load;

  // Choose the next message, NAK before ack
  // acknak_ready arrives late, so it only selects between holding and loading.
  assign port_free = ~acknak_valid | acknak_ready;
  assign ack_wanted = ack_pending | ack_request;
  assign nak_taken = port_free & nak_request;
  assign ack_load = port_free & ~nak_request & ack_wanted;

  // Tell the re-NAK timer when an ack waits and when it goes
  assign ack_waiting = ack_wanted;
  assign ack_loaded = ack_load;

  // Hold the message until it is taken
  always_ff @(posedge clk_dec) begin
    if (rst_dec) begin
      acknak_valid <= 1'b0;
      acknak_data <= 16'h0000;
      ack_pending <= 1'b0;
    end else begin
      if (port_free)
        acknak_valid <= nak_request | ack_wanted;
      if (nak_taken)
        acknak_data <= {MSG_NAK, 4'h0, nak_number};
      else if (ack_load)
        acknak_data <= {MSG_ACK, 4'h0, expected - 10'd1};
      ack_pending <= ack_wanted & ~ack_load;
    end
  end

  // Count NAKs taken by the transmit side
  always_ff @(posedge clk_dec) begin
    if (rst_dec)
      naks_sent <= 16'd0;
    else if (acknak_valid & acknak_ready & (acknak_data[15:14] == MSG_NAK))
      naks_sent <= naks_sent + 16'd1;
  end

endmodule
