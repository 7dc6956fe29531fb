// Lane deskew FIFO and reader
module frx_deskew_fifo
  import frx_lane_pkg::*;
(
  input  logic         clk_lane,
  input  logic         rst_lane,
  input  logic         clk_flit,
  input  logic         rst_flit,

  input  logic [63:0]  word_data,
  input  logic         word_write,
  input  logic         word_marker,
  input  logic         word_skp,
  input  logic         deskew_start,

  output logic [127:0] read_data,
  output logic         read_valid,
  output logic         read_half,
  output logic         overflow_event,
  output logic         overflow
);

  if (DESKEW_DEPTH % 2 != 0 || DESKEW_DEPTH < 16 || DESKEW_DEPTH > 24) begin : g_depth_check
    $error("DESKEW_DEPTH must be even and between 16 and 24");
  end

  logic [63:0] entry_data [DESKEW_DEPTH];
  logic        entry_marker [DESKEW_DEPTH];

  logic [PAIR_BITS-1:0] write_pair;
  logic                 write_odd;
  logic                 write_wrap;
  logic [PAIR_BITS-1:0] read_pair;
  logic                 read_wrap;

  logic                 flush_toggle;
  logic [PAIR_BITS-1:0] flush_pair;
  logic                 flush_wrap;
  logic                 flush_seen;

  logic                 flush_pending;
  logic                 head_waiting;
  logic [PAIR_BITS-1:0] kept_pair_next;
  logic                 kept_wrap_next;
  logic                 full;
  logic                 pad;
  logic                 write_entry;
  logic [PAIR_BITS-1:0] write_pair_next;
  logic                 write_odd_next;
  logic                 write_wrap_next;
  logic                 pair_available;
  logic                 head_marker;
  logic                 read_now;
  logic [PAIR_BITS-1:0] read_pair_next;
  logic                 read_wrap_next;
  logic [DESKEW_PAIRS-1:0] pair_started;
  logic                 marker_ahead;
  logic [PAIR_BITS-1:0] marker_pair;
  logic                 marker_wraps;
  logic                 jump_found;
  logic [PAIR_BITS-1:0] jump_pair;
  logic                 jump_wraps;
  logic [DESKEW_PAIRS-1:0] jump_select;
  logic [DESKEW_PAIRS-1:0] read_select;
  logic [DESKEW_PAIRS-1:0] start_select;
  logic                 jump_ready;
  logic [DESKEW_PAIRS-1:0] pair_select;
  logic [127:0]         pair_data;
  logic                 jump;
  logic [PAIR_BITS-1:0] read_address;
  logic                 read_address_wrap;

  // A flush moves the reader to the marker position chosen by the writer.
  // Until the reader has taken it, the FIFO counts as empty for the writer.
  assign flush_pending = flush_toggle != flush_seen;
  assign full = !flush_pending && write_wrap != read_wrap && write_pair == read_pair && !write_odd;

  // Pad to an even entry at SKP so that every marker opens a pair.
  assign pad = word_skp && write_odd;
  assign write_entry = (word_write && !full) || pad;

  // advance the write pointer
  always_comb begin
    write_pair_next = write_pair;
    write_odd_next = write_odd;
    write_wrap_next = write_wrap;
    if (write_entry) begin
      write_odd_next = !write_odd;
      if (write_odd) begin
        if (write_pair == PAIR_BITS'(DESKEW_PAIRS - 1)) begin
          write_pair_next = '0;
          write_wrap_next = !write_wrap;
        end else begin
          write_pair_next = write_pair + PAIR_BITS'(1);
        end
      end
    end
  end

  // write entries
  always_ff @(posedge clk_lane) begin
    if (write_entry) begin
      entry_data[{write_pair, write_odd}] <= word_data;
      entry_marker[{write_pair, write_odd}] <= word_marker;
    end
  end

  // Keep a marker pair that waits for its start at the head
  // The round of that marker still owes the lane a start, so the flush drops
  // only the words behind the pair. The start then restarts the reader at
  // the old marker, as in a lane that did not overflow, and the new marker
  // follows directly behind it.
  assign head_waiting = !flush_pending && pair_available && head_marker;
  assign kept_pair_next = (read_pair == PAIR_BITS'(DESKEW_PAIRS - 1)) ? '0 : read_pair + PAIR_BITS'(1);
  assign kept_wrap_next = (read_pair == PAIR_BITS'(DESKEW_PAIRS - 1)) ? !read_wrap : read_wrap;

  // update write pointer, overflow and flush
  always_ff @(posedge clk_lane) begin
    if (rst_lane) begin
      write_pair <= '0;
      write_odd <= 1'b0;
      write_wrap <= 1'b0;
      overflow <= 1'b0;
      overflow_event <= 1'b0;
      flush_toggle <= 1'b0;
      flush_pair <= '0;
      flush_wrap <= 1'b0;
    end else begin
      write_pair <= write_pair_next;
      write_odd <= write_odd_next;
      write_wrap <= write_wrap_next;
      overflow_event <= word_write && full;
      if (word_skp && overflow && head_waiting) begin
        overflow <= 1'b0;
        write_pair <= kept_pair_next;
        write_odd <= 1'b0;
        write_wrap <= kept_wrap_next;
      end else if (word_skp && overflow) begin
        overflow <= 1'b0;
        flush_toggle <= !flush_toggle;
        flush_pair <= write_pair_next;
        flush_wrap <= write_wrap_next;
      end else if (word_write && full) begin
        overflow <= 1'b1;
      end
    end
  end

  // check the pair at the read pointer
  assign pair_available = write_wrap != read_wrap || write_pair != read_pair;
  assign head_marker = entry_marker[{read_pair, 1'b0}];
  assign read_now = !flush_pending && pair_available && (!head_marker || deskew_start);

  // Mark the pairs ahead of the reader whose first entry is written
  // The second entry of a marker pair follows one clk_lane cycle later, so
  // it is in place by the start that the search below serves.
  always_comb begin
    for (int pair = 0; pair < DESKEW_PAIRS; pair++) begin
      if (write_wrap != read_wrap)
        pair_started[pair] = PAIR_BITS'(pair) >= read_pair || PAIR_BITS'(pair) < write_pair || (PAIR_BITS'(pair) == write_pair && write_odd);
      else
        pair_started[pair] = PAIR_BITS'(pair) >= read_pair && (PAIR_BITS'(pair) < write_pair || (PAIR_BITS'(pair) == write_pair && write_odd));
    end
  end

  // find the first marker behind the head
  always_comb begin
    marker_ahead = 1'b0;
    marker_pair = read_pair;
    marker_wraps = 1'b0;
    for (int offset = DESKEW_PAIRS - 1; offset > 0; offset--) begin
      if (int'(read_pair) + offset < DESKEW_PAIRS) begin
        if (pair_started[int'(read_pair) + offset] && entry_marker[2 * (int'(read_pair) + offset)]) begin
          marker_ahead = 1'b1;
          marker_pair = PAIR_BITS'(int'(read_pair) + offset);
          marker_wraps = 1'b0;
        end
      end else begin
        if (pair_started[int'(read_pair) + offset - DESKEW_PAIRS] && entry_marker[2 * (int'(read_pair) + offset - DESKEW_PAIRS)]) begin
          marker_ahead = 1'b1;
          marker_pair = PAIR_BITS'(int'(read_pair) + offset - DESKEW_PAIRS);
          marker_wraps = 1'b1;
        end
      end
    end
  end

  // Register the search at clk_lane
  // The read pointer moves only at clk_flit edges, so the search taken at
  // the clk_lane edge between them holds for the next clk_flit edge, and the
  // read multiplexer selects from a register.
  always_ff @(posedge clk_lane) begin
    jump_found <= marker_ahead;
    jump_pair <= marker_pair;
    jump_wraps <= marker_wraps;
    for (int pair = 0; pair < DESKEW_PAIRS; pair++)
      jump_select[pair] <= marker_ahead && marker_pair == PAIR_BITS'(pair);
  end

  // Move a started reader that is not at a marker to the next one
  // A lane that waited through a timed-out round holds more words than the
  // others, so its marker reaches the head after the start of the next round.
  // Dropping the words before the marker realigns it with the other lanes.
  assign jump_ready = !flush_pending && pair_available && !head_marker && jump_found;
  assign jump = jump_ready && deskew_start;
  assign read_address = jump ? jump_pair : read_pair;
  assign read_address_wrap = jump ? read_wrap ^ jump_wraps : read_wrap;

  // advance the read pointer
  always_comb begin
    read_pair_next = read_address;
    read_wrap_next = read_address_wrap;
    if (read_address == PAIR_BITS'(DESKEW_PAIRS - 1)) begin
      read_pair_next = '0;
      read_wrap_next = !read_address_wrap;
    end else begin
      read_pair_next = read_address + PAIR_BITS'(1);
    end
  end

  // Select the pair at the read address
  // The select is one-hot and prepared for both values of deskew_start,
  // which arrives late from the top and only chooses between the two ahead
  // of the AND-OR multiplexer.
  always_comb begin
    for (int pair = 0; pair < DESKEW_PAIRS; pair++) begin
      read_select[pair] = read_pair == PAIR_BITS'(pair);
      start_select[pair] = jump_ready ? jump_select[pair] : read_select[pair];
      pair_select[pair] = deskew_start ? start_select[pair] : read_select[pair];
    end
  end

  always_comb begin
    pair_data = '0;
    for (int pair = 0; pair < DESKEW_PAIRS; pair++)
      pair_data = pair_data | ({128{pair_select[pair]}} & {entry_data[2 * pair + 1], entry_data[2 * pair]});
  end

  // register the pair at the read address
  always_ff @(posedge clk_flit) begin
    read_data <= pair_data;
  end

  // step the reader
  always_ff @(posedge clk_flit) begin
    if (rst_flit) begin
      read_pair <= '0;
      read_wrap <= 1'b0;
      flush_seen <= 1'b0;
      read_valid <= 1'b0;
      read_half <= 1'b0;
    end else begin
      read_valid <= read_now;
      if (flush_pending) begin
        read_pair <= flush_pair;
        read_wrap <= flush_wrap;
        flush_seen <= flush_toggle;
      end else if (read_now) begin
        read_pair <= read_pair_next;
        read_wrap <= read_wrap_next;
        read_half <= !head_marker && !jump && !read_half;
      end
    end
  end

endmodule
