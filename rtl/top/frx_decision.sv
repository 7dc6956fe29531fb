// Retry decision
module frx_decision
  import frx_pkg::*;
(
  input  logic        clk_dec,
  input  logic        rst_dec,

  input  logic        result_valid,
  input  logic        result_pass,
  input  logic        result_fec_fail,
  input  logic        result_crc_fail,
  input  logic        result_framing,
  input  logic        result_corrected,
  input  logic [1:0]  result_command,
  input  logic [9:0]  result_sequence,

  input  logic [15:0] renak_timeout,

  output logic        accept,
  output logic [7:0]  accept_number,

  output logic [7:0]  lookup_number,
  input  logic [6:0]  lookup_slot,
  input  logic [44:0] lookup_correction,
  output logic        release_next,
  output logic        release_valid,
  output logic [6:0]  release_slot,
  output logic [44:0] release_correction,

  output logic        nak_request,
  output logic [9:0]  nak_number,
  input  logic        nak_taken,
  output logic [9:0]  expected,
  output logic        ack_request,
  input  logic        ack_waiting,
  input  logic        ack_loaded,

  output logic        known,
  output logic        missing_any,
  output logic [7:0]  occupancy,

  output logic [15:0] flits_accepted,
  output logic [15:0] flits_corrected,
  output logic [15:0] fec_fails,
  output logic [15:0] crc_fails,
  output logic [15:0] duplicates,
  output logic [15:0] cap_discards,
  output logic [15:0] framing_errors,
  output logic [15:0] unnumbered
);

  localparam int WINDOW = 128;
  localparam logic [7:0] LIMIT = 8'(OCCUPANCY_LIMIT);

  // Bits at or above start, as a tree of 2:1 selects
  function automatic logic [127:0] at_or_above(input logic [6:0] start);
    logic [127:0] mask;
    logic [127:0] wider;
    mask = '0;
    mask[0] = 1'b1;
    for (int level = 0; level < 7; level++) begin
      wider = '0;
      for (int i = 0; i < (1 << level); i++) begin
        wider[i] = ~start[level] & mask[i];
        wider[i + (1 << level)] = start[level] ? mask[i] : 1'b1;
      end
      mask = wider;
    end
    return mask;
  endfunction

  // One-hot of a slot or window index, predecoded in two groups
  function automatic logic [127:0] decode(input logic [6:0] index);
    logic [7:0]   low;
    logic [15:0]  high;
    logic [127:0] onehot;
    low = 8'(1) << index[2:0];
    high = 16'(1) << index[6:3];
    for (int i = 0; i < 128; i++)
      onehot[i] = high[i / 8] & low[i % 8];
    return onehot;
  endfunction

  // Lowest set bit as found and index, as a balanced tree
  function automatic logic [7:0] first_set(input logic [127:0] bits);
    logic [127:0] found;
    logic [127:0][6:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int group = 0; group < (64 >> level); group++) begin
        index[group] = found[2 * group] ? index[2 * group] : (index[2 * group + 1] | 7'(1 << level));
        found[group] = found[2 * group] | found[2 * group + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // First set bit at or after start, wrapping around
  function automatic logic [6:0] first_set_from(input logic [127:0] bits, input logic [127:0] start_mask);
    logic [7:0] upper;
    logic [6:0] any;
    upper = first_set(bits & start_mask);
    any = 7'(first_set(bits));
    return upper[7] ? upper[6:0] : any;
  endfunction

  // Numbers from start up to stop, stop excluded, wrapping around
  function automatic logic [127:0] circular_range(input logic [6:0] start, input logic [127:0] start_mask, input logic [6:0] stop, input logic [127:0] stop_mask);
    return (stop < start) ? (start_mask | ~stop_mask) : (start_mask & ~stop_mask);
  endfunction

  logic [9:0]   implied;
  logic [127:0] held;
  logic [127:0] missing;
  logic [127:0] due;
  logic [15:0]  renak_timer;
  logic [9:0]   release_number;
  logic         accepted_any;

  logic [6:0]   expected_index;
  logic [127:0] expected_mask;

  logic         explicit;
  logic         failed;
  logic         good;
  logic         numbered;
  logic [9:0]   number;
  logic [9:0]   distance;
  logic [6:0]   number_index;
  logic [127:0] number_onehot;
  logic [127:0] number_mask;
  logic [127:0] below_number;
  logic         in_window;
  logic         old;
  logic         at_expected;
  logic         number_held;
  logic         number_missing;
  logic         over_cap;

  logic         fail_mark;
  logic         unnumbered_discard;
  logic         old_discard;
  logic         beyond_discard;
  logic         held_discard;
  logic         cap_discard;
  logic         advance;

  logic         mark_enable;
  logic [127:0] mark_range;
  logic [127:0] mark_missing;
  logic [127:0] mark_due;
  logic [127:0] clear_due;
  logic [127:0] missing_next;
  logic [127:0] due_next;
  logic [127:0] held_next;
  logic         missing_any_next;

  logic [6:0]   run_end;
  logic [127:0] run_end_mask;
  logic [127:0] passed;
  logic [6:0]   run_length;

  logic [6:0]   oldest;
  logic [127:0] oldest_onehot;

  logic         missing_accepted;
  logic [15:0]  timeout;
  logic [15:0]  timer_step;
  logic         timer_reached;
  logic         ack_served;
  logic         round_done;
  logic         expire;

  logic         release_now;

  logic         reset_seen = 1'b0;

  // Place the window on E
  assign expected_index = expected[6:0];
  assign expected_mask = at_or_above(expected_index);

  // Number the flit
  // A failed flit takes N, so the range it marks ends at N.
  assign explicit = result_command == CMD_EXPLICIT;
  assign failed = result_valid & ~result_pass;
  assign good = result_valid & result_pass;
  assign numbered = good & (explicit | known);
  assign number = (good & explicit) ? result_sequence : implied;
  assign distance = number - expected;
  assign number_index = number[6:0];
  assign number_onehot = decode(number_index);
  assign number_mask = at_or_above(number_index);
  assign below_number = circular_range(expected_index, expected_mask, number_index, number_mask);

  // Classify the distance
  assign in_window = distance < 10'(WINDOW);
  assign old = distance[9];
  assign at_expected = distance == 10'd0;
  assign number_held = held[number_index];
  assign number_missing = missing[number_index];
  assign over_cap = at_expected ? (occupancy >= LIMIT) : (occupancy >= LIMIT - 8'd1);

  // Take the first matching row
  assign fail_mark = failed & known & in_window;
  assign unnumbered_discard = good & ~explicit & ~known;
  assign old_discard = numbered & old;
  assign beyond_discard = numbered & ~old & ~in_window;
  assign held_discard = numbered & in_window & number_held;
  assign cap_discard = numbered & in_window & ~number_held & over_cap;
  assign accept = numbered & in_window & ~number_held & ~over_cap;
  assign accept_number = number[7:0];
  assign advance = accept & at_expected;

  // Mark numbers without status as missing
  // The flit's own number joins the range for a failed flit and at the cap,
  // but only a failed flit's number is NAKed at once.
  assign mark_enable = fail_mark | cap_discard | accept;
  assign mark_range = mark_enable ? below_number : '0;
  assign mark_missing = (mark_range | ((fail_mark | cap_discard) ? number_onehot : '0)) & ~held;
  assign mark_due = (mark_range | (fail_mark ? number_onehot : '0)) & ~held & ~missing;
  assign clear_due = (accept | cap_discard) ? number_onehot : '0;
  assign missing_next = (missing | mark_missing) & ~(accept ? number_onehot : '0);
  assign missing_any_next = |missing_next;

  // Find the end of the held run at E
  assign run_end = first_set_from(~(held | decode(expected_index)), expected_mask);
  assign run_end_mask = at_or_above(run_end);
  assign passed = circular_range(expected_index, expected_mask, run_end, run_end_mask);
  assign run_length = run_end - expected_index;
  assign held_next = advance ? (held & ~passed) : (held | (accept ? number_onehot : '0));

  // Offer the oldest due NAK
  assign oldest = first_set_from(due, expected_mask);
  assign oldest_onehot = decode(oldest);
  assign nak_request = |due;
  assign nak_number = expected + {3'b000, oldest - expected_index};

  // Run the re-NAK timer
  // The timer counts cycles that start with the missing set not empty, and
  // holds once it has reached the timeout.
  assign missing_accepted = accept & number_missing;
  assign timeout = (renak_timeout == 16'd0) ? 16'd1 : renak_timeout;
  assign timer_step = renak_timer + 16'd1;
  assign timer_reached = timer_step >= timeout;

  // Let a timeout act once the last round is out
  // Every NAK due from before must have been loaded, and a waiting ack must
  // have had its turn since the last timeout, so that a short timeout
  // neither starves the ack nor repeats only the oldest numbers.
  assign round_done = ~nak_request & (ack_served | ~ack_waiting);
  assign expire = missing_any & missing_any_next & ~missing_accepted & timer_reached & round_done;

  // Update the due flags
  assign due_next = expire ? missing_next : ((due | mark_due) & ~clear_due & ~(nak_taken ? oldest_onehot : '0));

  // Update the decision state
  // An old duplicate asks for the ack of E - 1 again, because the partner
  // replays old flits only when it has lost an ack.
  always_ff @(posedge clk_dec) begin
    if (rst_dec) begin
      expected <= 10'd0;
      implied <= 10'd0;
      known <= 1'b1;
      held <= '0;
      missing <= '0;
      due <= '0;
      missing_any <= 1'b0;
      ack_request <= 1'b0;
      accepted_any <= 1'b0;
      renak_timer <= 16'd0;
    end else begin
      if (advance)
        expected <= expected + {3'b000, run_length};
      if ((failed & known) | numbered)
        implied <= number + 10'd1;
      if (failed)
        known <= 1'b0;
      else if (good & explicit)
        known <= 1'b1;
      held <= held_next;
      missing <= missing_next;
      due <= due_next;
      missing_any <= missing_any_next;
      ack_request <= advance | (old_discard & accepted_any);
      accepted_any <= accepted_any | accept;
      if (~missing_any_next | missing_accepted | expire)
        renak_timer <= 16'd0;
      else if (missing_any & ~timer_reached)
        renak_timer <= timer_step;
    end
  end

  // Note that an ack went out since the last timeout
  always_ff @(posedge clk_dec) begin
    if (rst_dec | expire)
      ack_served <= 1'b0;
    else if (ack_loaded)
      ack_served <= 1'b1;
  end

  // Release accepted flits before E
  assign release_now = release_number != expected;
  assign release_next = release_now;
  assign lookup_number = release_number[7:0];

  // Count the occupancy down at the release
  // The slot table frees the slot one edge later and lends it to the allocator
  // in between, so that LIMIT still leaves every arrival a slot.
  always_ff @(posedge clk_dec) begin
    if (rst_dec) begin
      release_number <= 10'd0;
      release_valid <= 1'b0;
      occupancy <= 8'd0;
    end else begin
      release_number <= release_number + {9'd0, release_now};
      release_valid <= release_now;
      occupancy <= occupancy + {7'd0, accept} - {7'd0, release_now};
    end
    release_slot <= lookup_slot;
    release_correction <= lookup_correction;
  end

  // Count outcomes
  always_ff @(posedge clk_dec) begin
    if (rst_dec) begin
      flits_accepted <= 16'd0;
      flits_corrected <= 16'd0;
      fec_fails <= 16'd0;
      crc_fails <= 16'd0;
      duplicates <= 16'd0;
      cap_discards <= 16'd0;
      framing_errors <= 16'd0;
      unnumbered <= 16'd0;
    end else begin
      flits_accepted <= flits_accepted + {15'd0, accept};
      flits_corrected <= flits_corrected + {15'd0, result_valid & result_corrected};
      fec_fails <= fec_fails + {15'd0, result_valid & result_fec_fail};
      crc_fails <= crc_fails + {15'd0, result_valid & result_crc_fail};
      duplicates <= duplicates + {15'd0, old_discard | held_discard};
      cap_discards <= cap_discards + {15'd0, beyond_discard | cap_discard};
      framing_errors <= framing_errors + {15'd0, result_valid & result_framing};
      unnumbered <= unnumbered + {15'd0, unnumbered_discard};
    end
  end

  // Check the occupancy limit once the state has been reset
  // reset_seen is initialized in its declaration, so that no random start
  // enables the checks before rst_dec has acted.
  always @(posedge clk_dec) begin
    if (rst_dec)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (occupancy <= LIMIT);
  end

endmodule
