// Lane input, SKP detect and descrambler
module frx_lane_input
  import frx_lane_pkg::*;
(
  input  logic        clk_lane,
  input  logic        rst_lane,
  input  logic [2:0]  lane_index,
  input  logic        descramble_disable,

  input  logic [63:0] pipe_rx_data,
  input  logic        pipe_rx_valid,
  input  logic        pipe_rx_start_block,
  input  logic        pipe_rx_ordered_set,

  output logic [63:0] word_data,
  output logic        word_write,
  output logic        word_marker,
  output logic        word_skp,
  output logic        skp_seen,
  output logic        skp_lost,
  output logic        os_dropped,
  output logic        aligned
);

  localparam logic [64*23-1:0] KEYSTREAM = keystream_matrix();
  localparam logic [23*23-1:0] ADVANCE = advance_matrix();

  logic [63:0] input_data;
  logic        input_valid;
  logic        input_start;
  logic        input_ordered_set;

  logic [1:0]  os_count;
  logic        os_match;
  logic        marker_pending;
  logic        os_other;
  logic [22:0] lfsr_state;

  logic        data_word;
  logic        os_word;
  logic        os_begin;
  logic        os_complete;
  logic        os_interrupted;
  logic        match_body;
  logic        match_last;
  logic        skp_now;
  logic        os_drop_now;
  logic        os_other_now;
  logic [63:0] keystream;
  logic [22:0] lfsr_advanced;
  logic [22:0] lfsr_seed;

  // register PIPE inputs
  always_ff @(posedge clk_lane) begin
    input_data <= pipe_rx_data;
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_ordered_set <= 1'b0;
    end else begin
      input_valid <= pipe_rx_valid;
      input_start <= pipe_rx_start_block;
      input_ordered_set <= pipe_rx_ordered_set;
    end
  end

  // classify the word
  assign data_word = input_valid && !input_ordered_set;
  assign os_word = input_valid && input_ordered_set;
  assign os_begin = os_word && (input_start || os_count == 2'd0);
  assign os_complete = os_word && !os_begin && os_count == 2'd3;
  assign os_interrupted = os_count != 2'd0 && (data_word || (os_word && input_start));

  // match the SKP ordered set
  assign match_body = input_data == SKP_BODY;
  assign match_last = input_data == SKP_LAST;
  assign skp_now = os_complete && os_match && match_last;
  assign os_other_now = os_complete && !(os_match && match_last);
  assign os_drop_now = os_other_now || os_interrupted;

  // track ordered-set words
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      os_count <= 2'd0;
      os_match <= 1'b0;
    end else if (os_begin) begin
      os_count <= 2'd1;
      os_match <= input_start && match_body;
    end else if (os_complete) begin
      os_count <= 2'd0;
      os_match <= 1'b0;
    end else if (os_word) begin
      os_count <= os_count + 2'd1;
      os_match <= os_match && match_body;
    end else if (data_word) begin
      os_count <= 2'd0;
      os_match <= 1'b0;
    end
  end

  // step the LFSR 64 bits
  always_comb begin
    for (int row = 0; row < 23; row++)
      lfsr_advanced[row] = ^(lfsr_state & ADVANCE[23 * row +: 23]);
    for (int j = 0; j < 64; j++)
      keystream[j] = ^(lfsr_state & KEYSTREAM[23 * j +: 23]);
  end

  assign lfsr_seed = LANE_SEED[23 * lane_index +: 23];

  // reseed after SKP, advance on data
  always_ff @(posedge clk_lane) begin
    if (skp_now)
      lfsr_state <= lfsr_seed;
    else if (data_word)
      lfsr_state <= lfsr_advanced;
  end

  // The FIFO entry is the descrambled-word register, so the first pair after
  // SKP is readable three clk_lane edges after lane_skp_seen rises.
  assign word_data = input_data ^ (keystream & {64{!descramble_disable}});
  assign word_write = data_word && aligned;
  assign word_marker = data_word && aligned && marker_pending;
  assign word_skp = skp_now;

  // flag SKP and mark the next data word
  // An ordered set other than SKP that is followed directly by a data word
  // can only be a SKP with corrupted bytes, so it is flagged as lost.
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      skp_seen <= 1'b0;
      skp_lost <= 1'b0;
      os_other <= 1'b0;
      os_dropped <= 1'b0;
      aligned <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      skp_seen <= skp_now;
      skp_lost <= os_other && data_word;
      if (os_other_now)
        os_other <= 1'b1;
      else if (input_valid)
        os_other <= 1'b0;
      os_dropped <= os_drop_now;
      aligned <= aligned || skp_now;
      if (skp_now)
        marker_pending <= 1'b1;
      else if (data_word)
        marker_pending <= 1'b0;
    end
  end

endmodule
