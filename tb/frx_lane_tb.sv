// Chasm-FRX lane testbench
`timescale 1ns/1ps
module frx_lane_tb;
  import frx_tb_pkg::*;

  localparam int DEPTH = frx_lane_pkg::DESKEW_DEPTH;
  localparam int PAIRS = DEPTH / 2;
  localparam int SKP_SPACING = 12;
  // A marker PAIRS - 1 pairs ahead lies in the pair that the reader left at
  // the clk_flit edge before, whose second entry cannot be written by the
  // next edge, so the farthest start short of a marker is PAIRS - 2 pairs.
  localparam int FARTHEST = PAIRS - 2;
  localparam real RING_PERIOD = 10.0;

  // Run settings
  int lane;
  int seed;
  bit wide_start;
  real lane_period;
  real watchdog_ns;
  int errors;

  // Ports
  logic [63:0] pipe_rx_data;
  logic pipe_rx_valid;
  logic pipe_rx_start_block;
  logic pipe_rx_ordered_set;
  logic [2:0] lane_index;
  wire [127:0] lane_data;
  wire [47:0] lane_syndrome;
  wire [63:0] lane_crc;
  wire lane_valid;
  wire lane_half;
  wire lane_skp_seen;
  wire lane_skp_lost;
  logic deskew_start;
  logic clk_lane;
  logic clk_flit;
  logic clk_ring;
  logic rst_lane;
  logic rst_flit;
  logic rst_ring;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  logic [1:0] scan_in;
  wire [1:0] scan_out;
  logic scan_en;
  logic test_mode;

  frx_lane dut (
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_ordered_set (pipe_rx_ordered_set),
    .lane_index          (lane_index),
    .lane_data           (lane_data),
    .lane_syndrome       (lane_syndrome),
    .lane_crc            (lane_crc),
    .lane_valid          (lane_valid),
    .lane_half           (lane_half),
    .lane_skp_seen       (lane_skp_seen),
    .lane_skp_lost       (lane_skp_lost),
    .deskew_start        (deskew_start),
    .clk_lane            (clk_lane),
    .clk_flit            (clk_flit),
    .clk_ring            (clk_ring),
    .rst_lane            (rst_lane),
    .rst_flit            (rst_flit),
    .rst_ring            (rst_ring),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish(0);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
  // clk_flit rises with every second clk_lane edge and is high for one
  // clk_lane high phase, as the top's gates deliver it. Both are set in one
  // process, so that clk_flit registers see the old values of clk_lane
  // registers at a shared edge.
  longint lane_edges;

  task automatic run_lane_clocks();
    forever begin
      #(lane_period / 2.0);
      lane_edges++;
      clk_lane = 1'b1;
      clk_flit = lane_edges % 2 == 0;
      #(lane_period / 2.0);
      clk_lane = 1'b0;
      clk_flit = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(3.3);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  // Model of one delivered half
  typedef struct {
    bit valid;
    bit half;
    longint pair;
    bit [63:0] low_value;
    bit [63:0] high_value;
    bit low_known;
    bit high_known;
    int low_word;
    int high_word;
    string rule;
  } half_t;

  // Writer model, entries numbered from reset
  longint write_entry;
  bit [63:0] slot_value [DEPTH];
  bit slot_known [DEPTH];
  bit slot_marker [DEPTH];
  int slot_word [DEPTH];
  bit aligned;
  bit marker_next;
  bit overflow;
  bit flush_pending;
  longint flush_pair;
  longint kept_pair;
  longint kept_edge;
  longint flush_edge;
  int os_count;
  bit os_match;
  bit skp_flag;
  bit other_complete;
  bit lost_flag;

  // Input register model
  bit in_valid;
  bit in_ordered_set;
  bit in_start_block;
  bit [63:0] in_data;
  bit [63:0] in_plain;
  int in_word;

  // Reader model
  longint read_pair;
  bit last_half;
  bit flushed;
  half_t read_register;
  half_t output_register;

  // Values behind the PIPE pins
  bit [63:0] pipe_plain;
  int pipe_word;

  // Case counts
  int jump_hits [PAIRS][PAIRS];
  int jumps;
  int last_jump_slot;
  int last_jump_distance;
  int marker_starts;
  int marker_starts_ahead;
  int open_starts [2];
  int open_starts_stale;
  int empty_starts;
  int kept_pairs;
  int flushes;
  int halves_checked;
  int skp_sent;
  int skp_corrupted;
  int other_sent;
  int lost_due;
  int lost_pulses;

  function automatic int slot_of(longint entry);
    return int'(entry % DEPTH);
  endfunction

  function automatic bit pair_written(longint pair);
    return 2 * pair + 1 < write_entry;
  endfunction

  // Step the reader at a clk_flit edge
  function automatic half_t reader_step();
    half_t result;
    longint target;
    bit head_marker;
    int distance;
    bit stale;
    int written;
    result.valid = 1'b0;
    result.low_known = 1'b0;
    result.high_known = 1'b0;

    if (flush_pending) begin
      read_pair = flush_pair;
      flush_pending = 1'b0;
      flushed = 1'b1;
      result.rule = "Deskew: an overflowed lane empties its FIFO at its next SKP and reads nothing older";
      return result;
    end

    if (!pair_written(read_pair)) begin
      if (deskew_start)
        empty_starts++;
      result.rule = "Deskew: the reader waits while the pair at its pointer is not written";
      return result;
    end

    head_marker = slot_marker[slot_of(2 * read_pair)];
    if (head_marker && !deskew_start) begin
      result.rule = "Deskew: a reader at a marker waits for deskew_start";
      return result;
    end

    target = read_pair;
    if (head_marker) begin
      result.half = 1'b0;
      if (flushed)
        result.rule = "Deskew: a start after an overflowed lane's next SKP delivers that SKP's marker pair, with the words before it emptied";
      else if (read_pair == kept_pair)
        result.rule = "Deskew: a reader stopped at a marker at an overflowed lane's next SKP keeps that marker's pair for the start it is owed";
      else if (read_pair == kept_pair + 1)
        result.rule = "Deskew: the marker of an overflowed lane's next SKP follows its kept marker pair directly and waits for the next start";
      else
        result.rule = "Deskew: a start at a marker delivers the marker's pair with half 0";
      flushed = 1'b0;
      marker_starts++;
      for (longint q = read_pair + 1; pair_written(q); q++)
        if (slot_marker[slot_of(2 * q)])
          marker_starts_ahead++;
    end else if (deskew_start) begin
      distance = 0;
      for (longint q = read_pair + 1; q < read_pair + PAIRS && 2 * q < write_entry; q++) begin
        if (slot_marker[slot_of(2 * q)]) begin
          if (!pair_written(q))
            fail("bench: deskew_start given while the next marker's pair is not complete");
          distance = int'(q - read_pair);
          break;
        end
      end
      if (distance > 0) begin
        target = read_pair + distance;
        result.half = 1'b0;
        result.rule = $sformatf("Deskew: a start %0d pair%0s short of a marker moves the reader to that marker and drops the words before it",
                                distance, distance == 1 ? "" : "s");
        last_jump_slot = slot_of(2 * read_pair) / 2;
        last_jump_distance = distance;
        jump_hits[last_jump_slot][distance]++;
        jumps++;
      end else begin
        result.half = !last_half;
        result.rule = "Deskew: a start with no marker written ahead leaves the reader reading on in order";
        written = int'((write_entry + 1) / 2 - read_pair);
        open_starts[slot_of(2 * read_pair) / 2 + written > PAIRS]++;
        stale = 1'b0;
        for (int k = written; k < PAIRS; k++)
          stale |= slot_marker[slot_of(2 * (read_pair + k))];
        if (stale)
          open_starts_stale++;
      end
    end else begin
      result.half = !last_half;
      result.rule = "Deskew: pairs are delivered in order with alternating halves";
    end

    result.valid = 1'b1;
    result.pair = target;
    result.low_value = slot_value[slot_of(2 * target)];
    result.low_known = slot_known[slot_of(2 * target)];
    result.low_word = slot_word[slot_of(2 * target)];
    result.high_value = slot_value[slot_of(2 * target + 1)];
    result.high_known = slot_known[slot_of(2 * target + 1)];
    result.high_word = slot_word[slot_of(2 * target + 1)];
    read_pair = target + 1;
    last_half = result.half;
    return result;
  endfunction

  // Write one entry
  function automatic void write_slot(bit [63:0] value, bit known, bit marker, int word);
    slot_value[slot_of(write_entry)] = value;
    slot_known[slot_of(write_entry)] = known;
    slot_marker[slot_of(write_entry)] = marker;
    slot_word[slot_of(write_entry)] = word;
    write_entry++;
  endfunction

  // Step the writer at a clk_lane edge
  // The full check and the choice between keeping the head pair and a flush
  // use the reader as it stood before this edge.
  function automatic void writer_step(longint reader_before, bit flush_before);
    bit head_waiting;
    skp_flag = 1'b0;
    lost_flag = 1'b0;
    if (!in_valid)
      return;

    // Flag a data word that follows an ordered set other than SKP
    if (!in_ordered_set)
      lost_flag = other_complete;
    other_complete = 1'b0;

    if (in_ordered_set) begin
      if (in_start_block) begin
        os_count = 1;
        os_match = in_data == SKP_WORD;
      end else if (os_count >= 1 && os_count < 4) begin
        os_count++;
        os_match = os_match && in_data == (os_count == 4 ? SKP_LAST_WORD : SKP_WORD);
      end else begin
        os_count = 0;
        os_match = 1'b0;
      end
      if (os_count == 4) begin
        os_count = 0;
        other_complete = !os_match;
        if (os_match) begin
          skp_flag = 1'b1;
          aligned = 1'b1;
          marker_next = 1'b1;
          head_waiting = !flush_before && pair_written(reader_before) && slot_marker[slot_of(2 * reader_before)];
          if (write_entry % 2 == 1)
            write_slot('0, 1'b0, 1'b0, -1);

          // Keep the marker pair that waits for its start, drop the rest
          if (overflow && head_waiting) begin
            overflow = 1'b0;
            write_entry = 2 * (reader_before + 1);
            kept_pair = reader_before;
            kept_edge = lane_edges;
            kept_pairs++;
          end else if (overflow) begin
            overflow = 1'b0;
            flush_pending = 1'b1;
            flush_pair = write_entry / 2;
            flush_edge = lane_edges;
            flushes++;
          end
        end
      end
      return;
    end

    os_count = 0;
    if (!aligned)
      return;
    if (!flush_before && write_entry - 2 * reader_before >= DEPTH) begin
      overflow = 1'b1;
      return;
    end
    write_slot(in_plain, 1'b1, marker_next, in_word);
    marker_next = 1'b0;
  endfunction

  // Advance the model by the clk_lane edge just passed
  function automatic void model_edge();
    longint reader_before;
    bit flush_before;
    reader_before = read_pair;
    flush_before = flush_pending;

    if (lane_edges % 2 == 0) begin
      output_register = read_register;
      if (rst_flit) begin
        output_register.valid = 1'b0;
        output_register.rule = "Resets: lane_valid is low after rst_flit";
        read_register.valid = 1'b0;
        read_register.rule = output_register.rule;
        read_pair = 0;
        last_half = 1'b0;
        flushed = 1'b0;
        kept_pair = -1;
      end else begin
        read_register = reader_step();
      end
    end

    if (rst_lane) begin
      write_entry = 0;
      aligned = 1'b0;
      marker_next = 1'b0;
      overflow = 1'b0;
      flush_pending = 1'b0;
      kept_pair = -1;
      os_count = 0;
      skp_flag = 1'b0;
      other_complete = 1'b0;
      lost_flag = 1'b0;
    end else begin
      writer_step(reader_before, flush_before);
    end

    in_valid = pipe_rx_valid && !rst_lane;
    in_ordered_set = pipe_rx_ordered_set;
    in_start_block = pipe_rx_start_block;
    in_data = pipe_rx_data;
    in_plain = pipe_plain;
    in_word = pipe_word;
  endfunction

  // Partials of a half, written from the specification
  function automatic bit [47:0] half_syndrome(bit [127:0] data);
    bit [47:0] syndrome;
    bit [7:0] b;
    syndrome = '0;
    for (int i = 0; i < 16; i++) begin
      b = data[8 * i +: 8];
      syndrome[16 * (i % 3) +: 8] ^= b;
      syndrome[16 * (i % 3) + 8 +: 8] ^= gf_mul(b, gf_exp[(9 * i) % 255]);
    end
    return syndrome;
  endfunction

  function automatic bit [63:0] half_crc(bit [127:0] data, bit half);
    bit [63:0] remainder;
    remainder = '0;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 64; k++)
        remainder = remainder[63] ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
      if (!(half && i == 15 && lane >= 2))
        remainder ^= 64'(data[8 * i +: 8]);
    end
    return remainder;
  endfunction

  // Compare the lane's outputs with the model
  bit checking;
  bit ring_busy;
  bit pulse_log;
  longint seen_edges [$];
  longint lost_edges [$];

  function automatic void check_outputs();
    half_t expected;
    if (!checking)
      return;

    if (lane_skp_seen !== skp_flag)
      fail($sformatf("SKP ordered set: lane_skp_seen is %b, expected %b (one clk_lane pulse for every recognized SKP)", lane_skp_seen, skp_flag));
    if (lane_skp_lost !== lost_flag)
      fail($sformatf("Deskew: lane_skp_lost is %b, expected %b (one clk_lane pulse, a cycle after lane_skp_seen would have come, for an ordered set other than SKP followed directly by a data word)",
                     lane_skp_lost, lost_flag));
    if (lane_skp_lost === 1'b1)
      lost_pulses++;
    if (pulse_log && lane_skp_seen === 1'b1)
      seen_edges.push_back(lane_edges);
    if (pulse_log && lane_skp_lost === 1'b1)
      lost_edges.push_back(lane_edges);
    if (!ring_busy && ring_out_valid !== 1'b0)
      fail("Register ring: ring_out_valid rose with the ring input idle");

    if (lane_edges % 2 != 0)
      return;
    expected = output_register;
    if (lane_valid !== expected.valid) begin
      fail($sformatf("%s: lane_valid is %b, expected %b (pair %0d)", expected.rule, lane_valid, expected.valid, expected.pair));
      return;
    end
    if (!expected.valid)
      return;

    halves_checked++;
    if (lane_half !== expected.half)
      fail($sformatf("%s: lane_half is %b, expected %b (pair %0d)", expected.rule, lane_half, expected.half, expected.pair));
    if (expected.low_known && lane_data[63:0] !== expected.low_value)
      fail($sformatf("%s: lane_data[63:0] holds word %0d (0x%016h), expected word %0d (0x%016h)",
                     expected.rule, lane_data[31:0], lane_data[63:0], expected.low_word, expected.low_value));
    if (expected.high_known && lane_data[127:64] !== expected.high_value)
      fail($sformatf("%s: lane_data[127:64] holds word %0d (0x%016h), expected word %0d (0x%016h)",
                     expected.rule, lane_data[95:64], lane_data[127:64], expected.high_word, expected.high_value));
    if (lane_syndrome !== half_syndrome(lane_data))
      fail($sformatf("Lane partials: lane_syndrome 0x%012h, expected 0x%012h for the delivered half", lane_syndrome, half_syndrome(lane_data)));
    if (lane_crc !== half_crc(lane_data, expected.half))
      fail($sformatf("Lane partials: lane_crc 0x%016h, expected 0x%016h for the delivered half", lane_crc, half_crc(lane_data, expected.half)));
  endfunction

  // Halves seen at the pins while a case watches
  typedef struct {
    longint lane_edge;
    int low_word;
    int high_word;
    bit half;
  } seen_t;

  bit watching;
  seen_t seen [$];

  function automatic void watch_outputs();
    seen_t entry;
    if (!watching || lane_edges % 2 != 0 || lane_valid !== 1'b1)
      return;
    entry.lane_edge = lane_edges;
    entry.low_word = int'(lane_data[31:0]);
    entry.high_word = int'(lane_data[95:64]);
    entry.half = lane_half;
    seen.push_back(entry);
  endfunction

  // Find the first half seen at or after a clk_lane edge
  function automatic int seen_from(longint from_edge);
    foreach (seen[i])
      if (seen[i].lane_edge >= from_edge)
        return i;
    return -1;
  endfunction

  // Start scheduling
  // A start is planned for a clk_flit edge. With +wide_start it is also
  // high in the clk_lane cycle before, as the top drives it.
  longint start_edges [$];
  bit auto_start;

  function automatic bit reader_at_marker();
    return !flush_pending && pair_written(read_pair) && slot_marker[slot_of(2 * read_pair)];
  endfunction

  function automatic void plan_start(longint start_edge);
    start_edges.push_back(start_edge);
  endfunction

  function automatic void plan_auto_start();
    if (!auto_start || lane_edges % 2 != 0 || start_edges.size() != 0)
      return;
    if (reader_at_marker())
      plan_start(lane_edges + 2 + 2 * longint'($urandom % 3));
  endfunction

  // Run one clk_lane cycle with the pins as set
  task automatic tick();
    bit start;
    while (start_edges.size() != 0 && start_edges[0] <= lane_edges)
      void'(start_edges.pop_front());
    start = 1'b0;
    foreach (start_edges[i])
      if (start_edges[i] == lane_edges + 1 || (wide_start && start_edges[i] == lane_edges + 2))
        start = 1'b1;
    deskew_start = start;

    @(negedge clk_lane);
    model_edge();
    check_outputs();
    watch_outputs();
    plan_auto_start();
  endtask

  // PIPE stimulus
  bit [22:0] scrambler;
  int words_sent;
  longint cycles;
  longint last_skp_cycle;
  longint os_edge;
  bit other_last;

  task automatic drive_idle();
    pipe_rx_valid = 1'b0;
    pipe_rx_ordered_set = 1'b0;
    pipe_rx_start_block = 1'b0;
    pipe_rx_data = '0;
    pipe_plain = '0;
    pipe_word = -1;
  endtask

  task automatic idle(int count);
    drive_idle();
    repeat (count) begin
      tick();
      cycles++;
    end
  endtask

  task automatic send_data(int count);
    bit [63:0] plain;
    if (other_last && count > 0)
      lost_due++;
    if (count > 0)
      other_last = 1'b0;
    repeat (count) begin
      plain = {32'($urandom), 32'(words_sent)};
      pipe_rx_valid = 1'b1;
      pipe_rx_ordered_set = 1'b0;
      pipe_rx_start_block = $urandom % 4 == 0;
      pipe_rx_data = plain ^ scramble_mask(scrambler);
      pipe_plain = plain;
      pipe_word = words_sent;
      words_sent++;
      tick();
      cycles++;
    end
    drive_idle();
  endtask

  // Send a SKP ordered set, corrupted in one byte when asked
  task automatic send_skp(bit good, int corrupt_word = -1);
    int bad_word;
    int bad_byte;
    if (cycles - last_skp_cycle < SKP_SPACING)
      idle(int'(SKP_SPACING - (cycles - last_skp_cycle)));
    last_skp_cycle = cycles;
    os_edge = lane_edges;
    bad_word = $urandom % 4;
    bad_byte = $urandom % 8;
    if (corrupt_word >= 0)
      bad_word = corrupt_word;
    for (int w = 0; w < 4; w++) begin
      pipe_rx_valid = 1'b1;
      pipe_rx_ordered_set = 1'b1;
      pipe_rx_start_block = w == 0;
      pipe_rx_data = w == 3 ? SKP_LAST_WORD : SKP_WORD;
      if (!good && w == bad_word)
        pipe_rx_data[8 * bad_byte +: 8] ^= 8'h10;
      pipe_plain = '0;
      pipe_word = -1;
      tick();
      cycles++;
    end
    drive_idle();
    if (good)
      scrambler = lane_seed(lane);
    skp_sent++;
    if (!good)
      skp_corrupted++;
    other_last = !good;
  endtask

  // Send an ordered set other than SKP, as when the link leaves L0
  task automatic send_other_os();
    os_edge = lane_edges;
    for (int w = 0; w < 4; w++) begin
      pipe_rx_valid = 1'b1;
      pipe_rx_ordered_set = 1'b1;
      pipe_rx_start_block = w == 0;
      pipe_rx_data = 64'h1E2D_3C4B_5A69_7887 ^ (64'(w) << 8 * lane);
      pipe_plain = '0;
      pipe_word = -1;
      tick();
      cycles++;
    end
    drive_idle();
    other_sent++;
    other_last = 1'b1;
  endtask

  // Idle until every word is read and the reader waits at the writer
  task automatic drain();
    int limit;
    limit = 0;
    idle(3);
    while (flush_pending || 2 * read_pair < write_entry || read_register.valid || output_register.valid) begin
      idle(1);
      limit++;
      if (limit > 200) begin
        fail("bench: the reader did not reach the writer");
        return;
      end
    end
  endtask

  // Move the writer to the first entry of a pair, with the reader following
  task automatic move_writer(int pair_slot);
    int words;
    drain();
    words = ((2 * pair_slot - slot_of(write_entry)) % DEPTH + DEPTH) % DEPTH;
    send_data(words);
    drain();
  endtask

  // Wait for a clk_flit edge so that the next flit edge is two clk_lane edges on
  task automatic align_to_flit();
    if (lane_edges % 2 != 0)
      idle(1);
  endtask

  // Resets
  task automatic reset_lane();
    rst_lane = 1'b1;
    rst_flit = 1'b1;
    rst_ring = 1'b1;
    checking = 1'b0;
    drive_idle();
    idle(10);
    @(negedge clk_ring);
    repeat (10) @(negedge clk_ring);
    rst_ring = 1'b0;
    idle(20);
    align_to_flit();
    rst_lane = 1'b0;
    rst_flit = 1'b0;
    idle(4);
    checking = 1'b1;
    last_skp_cycle = cycles - SKP_SPACING;
  endtask

  // Stream flits with a SKP every few flits, started as the top would
  task automatic run_stream(int flits);
    int until_skp;
    int skps;
    auto_start = 1'b1;
    until_skp = 0;
    skps = 0;
    for (int f = 0; f < flits; f++) begin
      if (until_skp == 0) begin
        send_skp(skps != 2);
        skps++;
        until_skp = 2 + $urandom % 5;
      end
      until_skp--;
      send_data(4);
      if ($urandom % 8 == 0)
        idle(1 + $urandom % 3);
    end
    drain();
    auto_start = 1'b0;
  endtask

  // Start while the reader stands some pairs short of the next marker
  task automatic run_jump_case(int slot, int distance);
    int lead;
    int first;
    int jumps_before;
    lead = 1 + int'($urandom % (PAIRS - 1 - distance));
    first = (slot - lead + PAIRS) % PAIRS;
    move_writer(first);
    send_skp(1'b1);
    send_data(2 * (lead + distance));
    send_skp(1'b1);
    send_data(2);
    idle(4);
    align_to_flit();
    jumps_before = jumps;
    plan_start(lane_edges + 2);
    plan_start(lane_edges + 2 + 2 * lead);
    idle(2 + 2 * lead + 6);
    if (jumps != jumps_before + 1 || last_jump_slot != slot || last_jump_distance != distance)
      fail($sformatf("bench: start %0d pairs short of a marker at pair %0d was not placed", distance, slot));
  endtask

  // Start with no marker written ahead of the reader
  task automatic run_open_case(int slot, int pairs);
    int first;
    int open_before;
    first = (slot - 1 + PAIRS) % PAIRS;
    move_writer(first);
    send_skp(1'b1);
    send_data(2 * pairs);
    idle(4);
    align_to_flit();
    open_before = open_starts[0] + open_starts[1];
    plan_start(lane_edges + 2);
    plan_start(lane_edges + 4);
    if (pairs > 3)
      plan_start(lane_edges + 4 + 2 * longint'(1 + $urandom % (pairs - 3)));
    idle(2 * pairs + 8);
    if (open_starts[0] + open_starts[1] == open_before)
      fail($sformatf("bench: start with no marker ahead at pair %0d was not placed", slot));
  endtask

  // Check that a start delivered a marker's pair as the half seen at index
  function automatic void check_start_half(int index, longint start_edge, int marker, string rule);
    if (index < 0 || index >= seen.size()) begin
      fail($sformatf("%s: no half after the start, expected words %0d and %0d", rule, marker, marker + 1));
      return;
    end
    if (seen[index].lane_edge != start_edge + 2 || seen[index].low_word != marker || seen[index].high_word != marker + 1 || seen[index].half)
      fail($sformatf("%s: the half holds words %0d and %0d with half %b, %0d clk_flit cycles after the start, expected words %0d and %0d with half 0 one cycle after it",
                     rule, seen[index].low_word, seen[index].high_word, seen[index].half, (seen[index].lane_edge - start_edge) / 2, marker, marker + 1));
  endfunction

  // Overflow the FIFO behind a reader at a marker, then send the next SKP
  task automatic run_flush_case(int slot, bit streaming, bit start_at_skp);
    int kept_before;
    int flushes_before;
    int old_marker;
    int last_old;
    int new_marker;
    longint first_start;
    longint second_start;
    int index;
    kept_before = kept_pairs;
    flushes_before = flushes;
    move_writer(slot);
    seen.delete();
    watching = 1'b1;

    // Fill the FIFO past full behind the old marker
    send_skp(1'b1);
    old_marker = words_sent;
    send_data(DEPTH + 1 + int'($urandom % 6));

    // Start the reader, so that it streams through the old words at the SKP
    if (streaming) begin
      align_to_flit();
      first_start = lane_edges + 2;
      plan_start(first_start);
      send_data(int'($urandom % 10));
    end

    // Sample the owed start at the SKP's recognition
    // The lane recognizes a SKP five clk_lane edges after its first word is
    // driven, so the SKP must begin after an odd edge to meet a clk_flit edge.
    if (start_at_skp) begin
      if (lane_edges % 2 == 0)
        idle(1);
      first_start = lane_edges + 5;
      plan_start(first_start);
    end

    // Send the next SKP and the new marker
    last_old = words_sent - 1;
    send_skp(1'b1);
    idle($urandom % 4);
    new_marker = words_sent;
    send_data(2 * (1 + int'($urandom % 6)));
    idle(4);
    align_to_flit();
    if (!reader_at_marker())
      fail("bench: reader not at a marker after the overflowed lane's next SKP");

    // Plan the owed start and the next round's start
    if (!streaming && !start_at_skp) begin
      first_start = lane_edges + 2 + 2 * longint'($urandom % 3);
      plan_start(first_start);
      second_start = first_start + 2 + 2 * longint'($urandom % 3);
    end else begin
      second_start = lane_edges + 2 + 2 * longint'($urandom % 3);
    end
    plan_start(second_start);
    idle(int'(second_start - lane_edges));
    drain();
    watching = 1'b0;

    // Check the model's choice at the SKP
    if (streaming && (flushes != flushes_before + 1 || kept_pairs != kept_before))
      fail("bench: overflow behind a streaming reader did not empty the FIFO");
    if (!streaming && (kept_pairs != kept_before + 1 || flushes != flushes_before))
      fail("bench: overflow behind a stopped reader did not keep its marker pair");
    if (start_at_skp && kept_edge != first_start)
      fail("bench: the owed start was not sampled at the SKP's recognition");

    // Check the halves of the starts at the pins
    if (!streaming) begin
      check_start_half(0, first_start, old_marker,
                       "Deskew: the start owed to an overflowed lane stopped at a marker delivers that marker's kept pair");
      check_start_half(1, second_start, new_marker,
                       "Deskew: the next start delivers the new SKP's marker pair, directly after the kept pair");
      note($sformatf("pair %0d: marker pair kept at the SKP, starts %0d and %0d clk_flit cycles after it",
                     slot, (first_start - kept_edge) / 2, (second_start - kept_edge) / 2));
    end else begin
      index = seen_from(second_start + 2);
      check_start_half(index, second_start, new_marker,
                       "Deskew: a start after an overflowed lane's next SKP delivers that SKP's marker pair");
      if (index < 1)
        fail("Deskew: an overflowed lane empties its FIFO at its next SKP: no half of the old words was seen");
      else if (seen[index - 1].low_word >= last_old - 1 || seen[index - 1].lane_edge > flush_edge + 2)
        fail($sformatf("Deskew: an overflowed lane empties its FIFO at its next SKP: the half before the new marker's pair holds word %0d, %0d clk_lane cycles after the SKP, expected a word before %0d no later than 2 cycles after it",
                       seen[index - 1].low_word, seen[index - 1].lane_edge - flush_edge, last_old - 1));
      else
        note($sformatf("pair %0d: FIFO emptied at a SKP recognized %0s, %0d words dropped",
                       slot, flush_edge % 2 == 0 ? "at a clk_flit edge" : "between clk_flit edges", last_old - seen[index - 1].high_word));
    end
  endtask

  // Read a register of the lane's ring node
  // The read runs beside the lane clocks, so that the model follows every
  // clk_lane edge while the frame goes round.
  bit [15:0] ring_value;
  bit ring_served;
  bit ring_finished;

  task automatic ring_read_frame(int address);
    bit [15:0] header;
    bit have_header;
    bit have_data;
    header = {2'b00, 4'(lane), 2'b00, 8'(address)};
    have_header = 1'b0;
    have_data = 1'b0;
    ring_served = 1'b0;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    for (int k = 0; k < 12 && !have_data; k++) begin
      @(negedge clk_ring);
      ring_in_data = '0;
      if (k == 1)
        ring_in_valid = 1'b0;
      if (have_header) begin
        ring_value = ring_out_data;
        have_data = 1'b1;
      end else if (ring_out_valid === 1'b1 && ring_out_data[13:0] == header[13:0]) begin
        have_header = 1'b1;
        ring_served = ring_out_data[14];
      end
    end
    ring_finished = 1'b1;
  endtask

  task automatic read_lane_register(int address, string name, int expected);
    ring_busy = 1'b1;
    ring_finished = 1'b0;
    fork
      ring_read_frame(address);
    join_none
    while (!ring_finished)
      idle(1);
    idle(12);
    ring_busy = 1'b0;
    if (!ring_served)
      fail($sformatf("Register ring: the read of %0s came back without done", name));
    else if (int'(ring_value) != expected)
      fail($sformatf("Lane node registers: %0s reads %0d, expected %0d", name, ring_value, expected));
  endtask

  // Check the SKP pulses logged since the last ordered set began
  function automatic void check_pulses(int seen_offset, int lost_offset, string what);
    string seen_text;
    string lost_text;
    seen_text = "";
    lost_text = "";
    foreach (seen_edges[i])
      seen_text = {seen_text, $sformatf(" %0d", seen_edges[i] - os_edge)};
    foreach (lost_edges[i])
      lost_text = {lost_text, $sformatf(" %0d", lost_edges[i] - os_edge)};
    if (seen_edges.size() != (seen_offset >= 0) || (seen_offset >= 0 && seen_edges[0] != os_edge + seen_offset))
      fail($sformatf("%0s: lane_skp_seen pulsed at cycles {%0s } of the ordered set, expected {%0s }",
                     what, seen_text, seen_offset >= 0 ? $sformatf(" %0d", seen_offset) : ""));
    if (lost_edges.size() != (lost_offset >= 0) || (lost_offset >= 0 && lost_edges[0] != os_edge + lost_offset))
      fail($sformatf("%0s: lane_skp_lost pulsed at cycles {%0s } of the ordered set, expected {%0s }",
                     what, lost_text, lost_offset >= 0 ? $sformatf(" %0d", lost_offset) : ""));
    seen_edges.delete();
    lost_edges.delete();
  endfunction

  // Send corrupted SKPs and other ordered sets, each followed by data, by
  // idle words and a SKP, or directly by another ordered set
  task automatic run_lost_case();
    int seen_offset;
    int gaps [3] = '{1, 7, 48};

    // Time lane_skp_seen after a good SKP
    auto_start = 1'b1;
    drain();
    seen_edges.delete();
    lost_edges.delete();
    pulse_log = 1'b1;
    send_skp(1'b1);
    send_data(8);
    if (seen_edges.size() != 1) begin
      fail($sformatf("SKP ordered set: lane_skp_seen pulsed %0d times for one SKP", seen_edges.size()));
      seen_offset = 5;
    end else begin
      seen_offset = int'(seen_edges[0] - os_edge);
    end
    check_pulses(seen_offset, -1, "Deskew: a good SKP followed by data");
    drain();

    // Corrupt each word of a SKP in turn, with the reader streaming and no start
    auto_start = 1'b0;
    for (int word = 0; word < 4; word++) begin
      seen.delete();
      watching = 1'b1;
      send_skp(1'b0, word);
      send_data(6 + 2 * word);
      check_pulses(-1, seen_offset + 1, $sformatf("Deskew: a SKP corrupted in word %0d and followed by data", word));
      drain();
      watching = 1'b0;
      if (seen.size() == 0 || seen[seen.size() - 1].high_word != words_sent - 1)
        fail($sformatf("Deskew: the words after a SKP corrupted in word %0d were not all delivered without a start, so a marker was written", word));
    end
    auto_start = 1'b1;

    // Leave L0 with another ordered set, idle words and a SKP
    foreach (gaps[k]) begin
      send_other_os();
      idle(gaps[k]);
      check_pulses(-1, -1, $sformatf("Deskew: an ordered set other than SKP followed by %0d idle words", gaps[k]));
      send_skp(1'b1);
      send_data(8);
      check_pulses(seen_offset, -1, $sformatf("Deskew: the SKP after %0d idle words", gaps[k]));
      drain();
    end

    // Follow a corrupted SKP and another ordered set directly by ordered sets
    send_skp(1'b0);
    send_other_os();
    send_other_os();
    send_skp(1'b1);
    send_data(8);
    check_pulses(seen_offset, -1, "Deskew: a corrupted SKP and two other ordered sets, each followed directly by an ordered set");
    drain();
    pulse_log = 1'b0;
    auto_start = 1'b0;

    // Read the ordered-set counts
    idle(200);
    read_lane_register('h03, "SKP_COUNT", skp_sent - skp_corrupted);
    read_lane_register('h04, "OS_DROPPED", skp_corrupted + other_sent);
    note($sformatf("lane_skp_seen %0d clk_lane cycles after a SKP's first word is driven, lane_skp_lost one later; %0d lost pulses so far",
                   seen_offset, lost_pulses));
  endtask

  // Run summary
  task automatic finish_run();
    int missing;
    missing = 0;
    for (int slot = 0; slot < PAIRS; slot++)
      for (int distance = 1; distance <= FARTHEST; distance++)
        if (jump_hits[slot][distance] == 0)
          missing++;
    if (missing != 0)
      fail($sformatf("bench: %0d positions of a start short of a marker were not reached", missing));
    if (open_starts[0] == 0 || open_starts[1] == 0)
      fail("bench: starts with no marker ahead were not reached on both sides of the FIFO's end");
    if (marker_starts_ahead == 0)
      fail("bench: no start at a marker with a second marker written ahead");
    if (kept_pairs == 0)
      fail("bench: no overflowed lane kept the marker pair that its reader waited at");
    if (flushes == 0)
      fail("bench: no overflowed lane emptied its FIFO at its next SKP");
    if (lost_pulses != lost_due)
      fail($sformatf("Deskew: lane_skp_lost pulsed %0d times for %0d ordered sets other than SKP followed directly by data", lost_pulses, lost_due));

    note($sformatf("%0d halves checked, %0d SKPs sent (%0d corrupted), %0d other ordered sets, %0d data words", halves_checked, skp_sent, skp_corrupted, other_sent, words_sent));
    note($sformatf("%0d lane_skp_lost pulses", lost_pulses));
    note($sformatf("starts: %0d at a marker (%0d with another marker ahead), %0d short of a marker, %0d with no marker ahead (%0d within the FIFO, %0d across its end, %0d with a stale marker beyond the writer), %0d with nothing to read",
                   marker_starts, marker_starts_ahead, jumps, open_starts[0] + open_starts[1], open_starts[0], open_starts[1], open_starts_stale, empty_starts));
    note($sformatf("overflows: %0d marker pairs kept, %0d FIFOs emptied", kept_pairs, flushes));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  task automatic run_watchdog();
    #(watchdog_ns);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish(0);
  endtask

  initial begin
    lane = 0;
    seed = 1;
    lane_period = 1.0;
    void'($value$plusargs("lane=%d", lane));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", lane_period));
    wide_start = $test$plusargs("wide_start");
    watchdog_ns = 200000.0;
    init_tables();
    void'($urandom(seed));
    note($sformatf("lane %0d, seed %0d, %0s deskew_start, FIFO of %0d entries",
                   lane, seed, wide_start ? "two-cycle" : "one-cycle", DEPTH));

    // Static inputs
    lane_index = 3'(lane);
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    deskew_start = 1'b0;
    clk_lane = 1'b0;
    clk_flit = 1'b0;
    clk_ring = 1'b0;
    lane_edges = 0;
    scrambler = lane_seed(lane);

    fork
      run_lane_clocks();
      run_ring_clock();
      run_watchdog();
    join_none

    // Reset and normal traffic
    reset_lane();
    note("reset released, data before the first SKP");
    send_data(10);
    idle(3);
    if (write_entry != 0)
      fail("bench: words before the first SKP were written");

    // Lose a SKP before the first one seen
    note("corrupted SKP followed by data before the first SKP");
    send_skp(1'b0);
    send_data(6);
    idle(3);
    if (write_entry != 0)
      fail("Deskew: words after a corrupted SKP were written before the lane's first SKP");
    if (lost_pulses != 1)
      fail($sformatf("Deskew: lane_skp_lost pulsed %0d times for a corrupted SKP followed by data before the lane's first SKP, expected once", lost_pulses));

    note("streaming flits with SKPs, one corrupted");
    run_stream(40);

    // Lost SKP pulses
    note("corrupted SKPs followed by data, other ordered sets followed by idle words or ordered sets");
    run_lost_case();

    // Starts short of a marker
    note("starts 1 to 10 pairs short of a marker at every pair of the FIFO");
    for (int distance = 1; distance <= FARTHEST; distance++) begin
      for (int slot = 0; slot < PAIRS; slot++)
        run_jump_case(slot, distance);
      note($sformatf("distance %0d done", distance));
    end

    // Starts with no marker ahead
    note("starts with no marker written ahead at every pair of the FIFO");
    for (int slot = 0; slot < PAIRS; slot++) begin
      run_open_case(slot, 2 + int'($urandom % 5));
      run_open_case(slot, 7 + int'($urandom % 6));
    end

    // Overflow behind a stopped reader
    // The first case puts the old marker in the last pair, so that the
    // writer wraps to the new marker's pair.
    note("overflow behind a reader stopped at a marker, marker pair kept at the next SKP");
    run_flush_case(PAIRS - 1, 1'b0, 1'b0);
    run_flush_case(int'($urandom % PAIRS), 1'b0, 1'b1);
    run_flush_case(int'($urandom % PAIRS), 1'b0, 1'b0);

    // Overflow behind a streaming reader
    note("overflow with the reader streaming, FIFO emptied at the next SKP");
    for (int i = 0; i < 3; i++)
      run_flush_case(int'($urandom % PAIRS), 1'b1, 1'b0);

    // Normal traffic again
    note("streaming flits after the cases");
    run_stream(20);

    finish_run();
  end

endmodule
