// Register ring node
module frx_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic [3:0]  node_id,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  output logic [7:0]  access_address,
  input  logic [15:0] read_data,
  input  logic        write_ready,
  output logic        write_valid,
  output logic [15:0] write_data
);

  logic       expect_data;
  logic       header_in_reset;
  logic       header;
  logic       data_word;
  logic       addressed;
  logic       header_write;
  logic       header_done;
  logic       read_pending;
  logic       write_pending;
  logic [7:0] held_address;

  // Split the frame
  assign header = ring_in_valid & ~expect_data;
  assign data_word = ring_in_valid & expect_data;

  assign header_write = ring_in_data[15];
  assign addressed = (ring_in_data[13:10] == node_id) & ~ring_in_data[14];

  // Present the header's address until its data word has passed
  assign access_address = expect_data ? held_address : ring_in_data[7:0];

  // Decide done at the header
  assign header_done = addressed & (~header_write | write_ready);

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending <= header & header_done & ~header_write;
      write_pending <= header & header_done & header_write;
    end
  end

  // Follow the framing through reset
  // A frame is two consecutive valid words, so the framing is kept while
  // rst_ring is high and any idle cycle sets it. A frame whose header
  // arrived in reset is dropped whole, or its data word would pass as a
  // header and misframe every later frame.
  always_ff @(posedge clk_ring) begin
    expect_data <= header;
    header_in_reset <= header & rst_ring;
  end

  always_ff @(posedge clk_ring) begin
    if (header)
      held_address <= ring_in_data[7:0];
  end

  // Perform the access at the data word
  assign write_valid = data_word & write_pending;
  assign write_data = ring_in_data;

  // Pass every word on
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid & ~(data_word & header_in_reset);
      if (header)
        ring_out_data <= {ring_in_data[15], ring_in_data[14] | header_done, ring_in_data[13:0]};
      else if (data_word & read_pending)
        ring_out_data <= read_data;
      else
        ring_out_data <= ring_in_data;
    end
  end

endmodule
