// Chasm-FRX top-level testbench
`timescale 1ns/1ps
module chasm_frx_tb;
  import frx_tb_pkg::*;

  // Run settings
  string test_name;
  int seed;
  real lane_period;
  real ring_period;
  real watchdog_ns;
  int errors;

  // Ports
  logic clk_lane;
  logic rst_lane_n;
  logic [511:0] pipe_rx_data;
  logic [7:0] pipe_rx_valid;
  logic [7:0] pipe_rx_start_block;
  logic [7:0] pipe_rx_ordered_set;
  wire [1023:0] flit_data;
  wire flit_valid;
  wire flit_half;
  wire clk_flit_out;
  wire [15:0] acknak_data;
  wire acknak_valid;
  logic acknak_ready;
  wire clk_dec_out;
  logic clk_ring;
  logic rst_ring_n;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode;
  logic scan_en;
  logic [23:0] scan_in;
  wire [23:0] scan_out;

  chasm_frx dut (
    .clk_lane            (clk_lane),
    .rst_lane_n          (rst_lane_n),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_ordered_set (pipe_rx_ordered_set),
    .flit_data           (flit_data),
    .flit_valid          (flit_valid),
    .flit_half           (flit_half),
    .clk_flit_out        (clk_flit_out),
    .acknak_data         (acknak_data),
    .acknak_valid        (acknak_valid),
    .acknak_ready        (acknak_ready),
    .clk_dec_out         (clk_dec_out),
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_n),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting and random numbers

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish(0);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic int unsigned rand32();
    return $urandom;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(real probability);
    return real'(rand32() % 1000000) < probability * 1000000.0;
  endfunction

  function automatic bit [7:0] rand_nonzero_byte();
    return 8'(rand_range(1, 255));
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state

  typedef enum int {
    ERR_NONE,
    ERR_CORRECT_ONE,
    ERR_CORRECT_THREE,
    ERR_CORRECT_DLP,
    ERR_CORRECT_CHECK,
    ERR_AT_POSITION,
    ERR_UNCORRECTABLE,
    ERR_BAD_CRC,
    ERR_BAD_CRC_CORRECTED,
    ERR_DLP_DOUBLE,
    ERR_GARBLE
  } recipe_t;

  typedef struct {
    int number;
    real start;
    bit nak;
  } sample_t;

  // reset bookkeeping
  real lane_fall_time;
  real lane_rise_time;
  real ring_fall_time;
  real ring_rise_time;
  int cycles_since_rise;
  bit clock_checks_on;

  // stream history for lane skew
  localparam int HISTORY = 64;
  bit [63:0] history_data [8][HISTORY];
  bit [2:0] history_flags [8][HISTORY];
  longint stream_cycle;
  longint lane_cycles;
  int lane_skew [8];
  int max_skew;
  bit [63:0] block_data [8][4];
  bit [2:0] block_flags [4];
  int block_left;
  int block_pos;

  // transmitter
  bit tx_enable;
  int tx_budget;
  int tx_next;
  int tx_acked;
  int tx_last_sent;
  int tx_outstanding_limit;
  real tx_explicit_chance;
  real tx_progress_time;
  real tx_replay_timeout_ns;
  real tx_timer_time;
  int idle_words;
  int tx_timer_fires;
  int replay_queue [$];
  real replay_ready [$];
  real nak_delay_for [int];
  int nak_ignore [int];
  bit go_back_for [int];
  int go_back_count;
  bit replay_implied;
  bit tx_replay_run;
  bit ack_lost;
  bit need_skp;
  bit data_since_skp;
  int flits_since_skp;
  int skp_interval;
  int os_request;
  int os_burst;
  int os_cut;
  bit [7:0] skp_corrupt_lanes;
  int drop_pending [8];
  int drop_words [8];
  int skp_corrupt_word;
  int skp_corrupt_byte;
  int skp_interval_min;
  int skp_interval_max;
  bit count_skp;
  bit [7:0] scramble_off;
  bit [22:0] tx_lfsr [8];
  bit pending_valid;
  bit inject_skp;
  int pending_number;
  bit pending_replay;
  bit unknown_phase;
  flit_t payload_of [int];
  flit_t payload_override [int];
  flit_t version_first [int];
  flit_t version_second [int];
  bit good_sent [int];
  int copies_sent [int];
  recipe_t copy_recipe [longint];
  int copy_position [longint];
  bit [7:0] copy_magnitude [longint];
  int command_override [int];
  int recipe_weight [11];
  int copies_total;
  real copy_start [int];
  real first_copy_start [int];

  // expected counters
  int exp_accepted;
  int exp_corrected;
  int exp_fec;
  int exp_crc;
  int exp_dup;
  int exp_cap;
  int exp_unnumbered;
  int exp_skp [8];
  int exp_os [8];
  bit classify_exact;
  bit corrected_exact;

  // decision model
  int m_E;
  int m_N;
  bit m_known;
  bit m_exact;
  int m_status [int];
  real m_missing_at [int];
  real m_accepted_at [int];
  int m_held;
  int m_missing_count;
  real m_old_discards [$];
  bit m_unnumbered_at [128];

  // ack/NAK monitor
  int last_ack;
  int naks_taken;
  int acks_taken;
  real last_nak_launch;
  real prior_nak_launch;
  real last_ready_low;
  real last_dec_rise;
  bit prev_valid;
  bit prev_taken;
  bit [15:0] prev_data;
  real prev_launch;
  int ready_mode;
  real ready_chance;
  sample_t samples [$];
  real worst_latency;
  int latency_count;
  real worst_nak_latency;
  int nak_latency_count;
  bit latency_enforce;
  int ack_deadline_number [$];
  real ack_deadline_time [$];
  int watch_number;
  real watch_times [$];
  int message_log_number [$];
  bit message_log_nak [$];
  real message_log_time [$];
  bit message_log_on;
  bit trace_messages;

  // release checker
  int rel_next;
  bit have_half0;
  bit [1023:0] half0_data;
  real half0_time;
  real release_at [int];

  // clock monitor
  real last_flit_rise;
  real last_dec_rise_check;
  real flit_rises [$];
  real dec_rises [$];
  int dec_rises_in_reset;
  bit reset_fall_checked;

  // ring
  int ring_frames_header [$];
  int ring_frames_data [$];
  real ring_frames_time [$];
  bit ring_word_pending;
  bit [15:0] ring_header_word;
  bit ring_tolerate;
  bit ring_log_on;
  bit ring_log_previous;
  bit [15:0] ring_log_data [$];
  bit ring_log_first [$];

  // power-up order
  int ring_start_cycles;
  int ring_reset_cycles;
  real ring_phase;
  bit ring_clock_enable;
  bit power_up_check;

  // SKP arrival times on lane 0
  bit skp_log_on;
  real skp_pin_times [$];

  // ---------------------------------------------------------------------------
  // State reset, at time 0 and whenever rst_lane_n falls

  function automatic void clear_link_state();
    tx_enable = 0;
    tx_budget = 0;
    tx_next = 0;
    tx_acked = -1;
    tx_last_sent = -1;
    tx_progress_time = $realtime;
    replay_queue.delete();
    replay_ready.delete();
    nak_delay_for.delete();
    nak_ignore.delete();
    go_back_for.delete();
    replay_implied = 0;
    tx_replay_run = 0;
    ack_lost = 0;
    need_skp = 1;
    data_since_skp = 0;
    flits_since_skp = 0;
    os_request = 0;
    os_burst = 0;
    os_cut = 0;
    skp_corrupt_lanes = 0;
    drop_pending = '{default: 0};
    drop_words = '{default: 0};
    scramble_off = 0;
    pending_valid = 0;
    payload_of.delete();
    payload_override.delete();
    version_first.delete();
    version_second.delete();
    good_sent.delete();
    copies_sent.delete();
    copy_recipe.delete();
    copy_position.delete();
    copy_magnitude.delete();
    command_override.delete();
    copy_start.delete();
    first_copy_start.delete();
    exp_accepted = 0;
    exp_corrected = 0;
    exp_fec = 0;
    exp_crc = 0;
    exp_dup = 0;
    exp_cap = 0;
    exp_unnumbered = 0;
    for (int lane = 0; lane < 8; lane++) begin
      exp_skp[lane] = 0;
      exp_os[lane] = 0;
      tx_lfsr[lane] = lane_seed(lane);
    end
    classify_exact = 1;
    corrected_exact = 1;
    m_E = 0;
    m_N = 0;
    m_known = 1;
    m_exact = 1;
    m_status.delete();
    m_missing_at.delete();
    m_accepted_at.delete();
    m_held = 0;
    m_missing_count = 0;
    m_old_discards.delete();
    last_ack = -1;
    naks_taken = 0;
    acks_taken = 0;
    prev_valid = 0;
    prev_taken = 0;
    samples.delete();
    ack_deadline_number.delete();
    ack_deadline_time.delete();
    rel_next = 0;
    have_half0 = 0;
    release_at.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    test_name = "workload";
    seed = 1;
    lane_period = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", lane_period));
    ring_start_cycles = -1;
    ring_reset_cycles = RING_RESET_MIN_CYCLES;
    void'($value$plusargs("ring_start=%d", ring_start_cycles));
    void'($value$plusargs("ring_reset=%d", ring_reset_cycles));
    ring_phase = 3.3;
    void'($value$plusargs("ring_phase=%f", ring_phase));
    power_up_check = ring_start_cycles >= 0 || $test$plusargs("power_up_check");
    ring_period = 10.038;
    clk_lane = 0;
    clk_ring = 0;
    fork
      forever #(lane_period / 2.0) clk_lane = ~clk_lane;
      begin
        // With +ring_start the power-up sequence starts clk_ring
        if (ring_start_cycles >= 0) wait (ring_clock_enable);
        else #(ring_phase);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // Count clk_lane cycles after rst_lane_n rises
  always @(posedge clk_lane) begin
    if (rst_lane_n) cycles_since_rise++;
    else cycles_since_rise = 0;
  end

  // Log the last word of every SKP at lane 0's pins
  always @(posedge clk_lane) begin
    if (skp_log_on && pipe_rx_valid[0] && pipe_rx_ordered_set[0] && !pipe_rx_start_block[0] &&
        pipe_rx_data[63:0] == SKP_LAST_WORD)
      skp_pin_times.push_back($realtime);
  end

  // Check rise-to-rise intervals and phase of the divided clocks
  always @(posedge clk_flit_out) begin
    if (clock_checks_on && last_flit_rise >= 0.0 &&
        $realtime - last_flit_rise < 2.0 * lane_period - 0.001)
      fail($sformatf("clk_flit_out rise-to-rise interval %0.3f ns is shorter than nominal",
                     $realtime - last_flit_rise));
    last_flit_rise = $realtime;
    flit_rises.push_back($realtime);
    if (flit_rises.size() > 64) void'(flit_rises.pop_front());
  end

  always @(posedge clk_dec_out) begin
    if (clock_checks_on && last_dec_rise_check >= 0.0 &&
        $realtime - last_dec_rise_check < 4.0 * lane_period - 0.001)
      fail($sformatf("clk_dec_out rise-to-rise interval %0.3f ns is shorter than nominal",
                     $realtime - last_dec_rise_check));
    last_dec_rise_check = $realtime;
    last_dec_rise = $realtime;
    dec_rises.push_back($realtime);
    if (dec_rises.size() > 64) void'(dec_rises.pop_front());
    if (!rst_lane_n) dec_rises_in_reset++;
    #(lane_period / 8.0);
    if (clock_checks_on && (last_flit_rise != last_dec_rise || clk_flit_out !== 1'b1))
      fail($sformatf("clk_dec_out rose without clk_flit_out rising on the same edge (flit rise %0.3f, dec rise %0.3f, clk_flit_out %b)", last_flit_rise, last_dec_rise, clk_flit_out));
  end

  // Count clk_dec rises while rst_lane_n is asserted
  always @(negedge rst_lane_n) begin
    dec_rises_in_reset = 0;
    reset_fall_checked = clock_checks_on && !test_mode;
  end

  // Check the divided clocks across every release of rst_lane_n. They keep
  // running while it is asserted, and at release both are held low for
  // DIVIDER_HOLD_CYCLES clk_lane cycles and then rise together. The
  // specification does not say whether the low cycle that clk_flit has anyway
  // counts among the held ones, so any gap of at least that length passes.
  always @(posedge rst_lane_n) begin
    real rise;
    real held_ns;
    real window_end;
    real length_ns;
    real previous;
    int gaps;
    real gap_end;
    real dec_before;
    bit common;
    rise = $realtime;
    length_ns = rise - lane_fall_time;
    if (reset_fall_checked && clock_checks_on && !test_mode &&
        dec_rises_in_reset < int'(length_ns / (4.0 * lane_period)) - 1)
      fail($sformatf("clk_dec_out rose %0d times during a %0.1f ns rst_lane_n, so the dividers stopped",
                     dec_rises_in_reset, length_ns));
    window_end = rise + real'(LANE_START_CYCLE) * lane_period;
    #(window_end - rise + lane_period / 4.0);
    if (clock_checks_on && !test_mode && lane_rise_time == rise) begin
      held_ns = real'(DIVIDER_HOLD_CYCLES + 1) * lane_period - 0.001;
      gaps = 0;
      gap_end = -1.0;
      previous = -1.0;
      foreach (flit_rises[k]) begin
        if (flit_rises[k] > window_end) break;
        if (flit_rises[k] > rise && previous >= 0.0 && flit_rises[k] - previous >= held_ns) begin
          gaps++;
          if (gap_end < 0.0) gap_end = flit_rises[k];
        end
        previous = flit_rises[k];
      end
      if (gaps != 1) begin
        fail($sformatf("%0d clk_flit_out gaps of %0d clk_lane cycles within %0d cycles after rst_lane_n rose, expected one",
                       gaps, DIVIDER_HOLD_CYCLES + 1, LANE_START_CYCLE));
      end else begin
        common = 0;
        dec_before = -1.0;
        foreach (dec_rises[k]) begin
          if (dec_rises[k] == gap_end) common = 1;
          else if (dec_rises[k] < gap_end) dec_before = dec_rises[k];
        end
        if (!common)
          fail($sformatf("clk_flit_out rose at %0.3f ns after its realignment gap without clk_dec_out", gap_end));
        else if (dec_before >= 0.0 && gap_end - dec_before < held_ns)
          fail($sformatf("clk_dec_out was not held low before its common rise at %0.3f ns", gap_end));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error recipes

  function automatic flit_t corrupt(flit_t f, int p, bit [7:0] magnitude);
    return put_byte(f, p, get_byte(f, p) ^ magnitude);
  endfunction

  function automatic flit_t apply_recipe(flit_t f, recipe_t recipe, longint key);
    flit_t g;
    int code;
    int p1;
    int p2;
    bit [7:0] magnitude;
    g = f;
    case (recipe)
      ERR_CORRECT_ONE: begin
        code = rand_range(0, 2);
        g = corrupt(g, code_position(code, rand_range(0, 85)), rand_nonzero_byte());
      end
      ERR_CORRECT_THREE, ERR_BAD_CRC_CORRECTED: begin
        for (code = 0; code < 3; code++)
          if (recipe == ERR_CORRECT_THREE || code == 1)
            g = corrupt(g, code_position(code, rand_range(0, 85)), rand_nonzero_byte());
      end
      ERR_CORRECT_DLP: begin
        p1 = rand_range(236, 241);
        g = corrupt(g, p1, rand_nonzero_byte());
        code = (p1 + 1) % 3;
        if (chance(0.5)) g = corrupt(g, code_position(code, rand_range(0, 85)), rand_nonzero_byte());
      end
      ERR_CORRECT_CHECK: begin
        g = corrupt(g, rand_range(242, 255), rand_nonzero_byte());
      end
      ERR_AT_POSITION: begin
        g = corrupt(g, copy_position[key], copy_magnitude[key]);
      end
      ERR_UNCORRECTABLE: begin
        code = rand_range(0, 2);
        p1 = code_position(code, rand_range(0, 84));
        p2 = p1;
        while (p2 == p1) p2 = code_position(code, rand_range(0, 84));
        magnitude = rand_nonzero_byte();
        g = corrupt(g, p1, magnitude);
        g = corrupt(g, p2, magnitude);
      end
      ERR_DLP_DOUBLE: begin
        g = corrupt(g, 3, rand_nonzero_byte());
        g = corrupt(g, 237, rand_nonzero_byte());
      end
      ERR_GARBLE: begin
        for (int k = 0; k < 40; k++)
          g = put_byte(g, rand_range(0, 255), 8'(rand32()));
      end
      default: ;
    endcase
    return g;
  endfunction

  function automatic recipe_t random_recipe();
    int total;
    int pick;
    total = 0;
    for (int r = 0; r < 11; r++) total += recipe_weight[r];
    if (total == 0) return ERR_NONE;
    pick = rand_range(0, total - 1);
    for (int r = 0; r < 11; r++) begin
      if (pick < recipe_weight[r]) return recipe_t'(r);
      pick -= recipe_weight[r];
    end
    return ERR_NONE;
  endfunction

  function automatic void set_weights(int none, int one, int three, int dlp, int check,
                                      int uncorrectable, int bad_crc, int bad_crc_corrected,
                                      int dlp_double);
    for (int r = 0; r < 11; r++) recipe_weight[r] = 0;
    recipe_weight[ERR_NONE] = none;
    recipe_weight[ERR_CORRECT_ONE] = one;
    recipe_weight[ERR_CORRECT_THREE] = three;
    recipe_weight[ERR_CORRECT_DLP] = dlp;
    recipe_weight[ERR_CORRECT_CHECK] = check;
    recipe_weight[ERR_UNCORRECTABLE] = uncorrectable;
    recipe_weight[ERR_BAD_CRC] = bad_crc;
    recipe_weight[ERR_BAD_CRC_CORRECTED] = bad_crc_corrected;
    recipe_weight[ERR_DLP_DOUBLE] = dlp_double;
  endfunction

  function automatic void plan_copy(int number, int copy, recipe_t recipe);
    copy_recipe[longint'(number) * 64 + copy] = recipe;
  endfunction

  function automatic void plan_position(int number, int position, bit [7:0] magnitude);
    longint key;
    key = longint'(number) * 64;
    copy_recipe[key] = ERR_AT_POSITION;
    copy_position[key] = position;
    copy_magnitude[key] = magnitude;
  endfunction

  // ---------------------------------------------------------------------------
  // Decision model of the receiver, run in the order flits are sent

  function automatic void model_mark_missing(int first, int last);
    for (int k = first; k <= last; k++)
      if (!m_status.exists(k)) begin
        m_status[k] = 1;
        m_missing_at[k] = $realtime;
        m_missing_count++;
      end
  endfunction

  function automatic void model_decide(int true_number, int command, int field, bit pass, real start);
    int d;
    int n;
    if (!m_exact) return;
    if (unknown_phase) begin
      m_exact = 0;
      return;
    end
    if (!pass) begin
      if (m_known && ((m_N - m_E) & 1023) < 128) begin
        if (m_missing_count == 0 && m_N == m_E)
          samples.push_back('{number: m_N, start: start, nak: 1});
        model_mark_missing(m_E, m_N);
      end
      if (m_known) m_N++;
      m_known = 0;
      return;
    end
    if (command != 0 && !m_known) begin
      exp_unnumbered++;
      m_unnumbered_at[true_number % 128] = 1;
      return;
    end
    if (command == 0) begin
      d = (field - m_E) & 1023;
      n = d < 512 ? m_E + d : m_E + d - 1024;
    end else begin
      n = m_N;
      d = (n - m_E) & 1023;
    end
    if (n != true_number) begin
      fail($sformatf("bench model numbers flit %0d as %0d", true_number, n));
      m_exact = 0;
      return;
    end
    m_N = n + 1;
    if (command == 0) m_known = 1;
    if (d >= 512) begin
      exp_dup++;
      m_old_discards.push_back(start);
      return;
    end
    if (d >= 128) begin
      exp_cap++;
      return;
    end
    if (m_status.exists(n) && m_status[n] == 2) begin
      exp_dup++;
      return;
    end
    // Occupancy near the cap depends on release timing, so stop predicting there
    if (m_held + 8 >= LIMIT - 1) begin
      m_exact = 0;
      return;
    end
    model_mark_missing(m_E, n - 1);
    if (m_status.exists(n) && m_status[n] == 1) m_missing_count--;
    m_accepted_at[n] = $realtime;
    exp_accepted++;
    if (d == 0) begin
      samples.push_back('{number: n, start: start, nak: 0});
      if (m_status.exists(n)) m_status.delete(n);
      m_E = n + 1;
      while (m_status.exists(m_E) && m_status[m_E] == 2) begin
        m_status.delete(m_E);
        m_held--;
        m_E++;
      end
    end else begin
      m_status[n] = 2;
      m_held++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Link partner transmitter

  function automatic flit_t random_payload(int number);
    flit_t f;
    if (payload_override.exists(number)) return payload_override[number];
    f = '0;
    for (int k = 0; k < 60; k++)
      f[32 * k +: 32] = rand32();
    return f;
  endfunction

  // Index of the first replay that is due, or -1
  function automatic int tx_replay_due();
    for (int k = replay_queue.size() - 1; k >= 0; k--)
      if (replay_queue[k] <= tx_acked) begin
        replay_queue.delete(k);
        replay_ready.delete(k);
      end
    foreach (replay_queue[k])
      if (replay_ready[k] <= $realtime) return k;
    return -1;
  endfunction

  function automatic bit tx_flit_available();
    if (tx_replay_due() >= 0) return 1;
    return tx_budget > 0 && tx_next - tx_acked - 1 < tx_outstanding_limit;
  endfunction

  function automatic void tx_take_flit(output int number, output bit replay);
    int k;
    k = tx_replay_due();
    if (k >= 0) begin
      number = replay_queue[k];
      replay_queue.delete(k);
      replay_ready.delete(k);
      replay = 1;
    end else begin
      // The replay timer starts with the first flit sent while none is outstanding
      if (tx_acked == tx_next - 1) tx_progress_time = $realtime;
      number = tx_next;
      tx_next++;
      tx_budget--;
      replay = 0;
    end
  endfunction

  function automatic void tx_go_back(int from);
    for (int k = from; k < tx_next; k++) begin
      replay_queue.push_back(k);
      replay_ready.push_back($realtime);
    end
  endfunction

  function automatic void tx_timer_check();
    if (tx_acked < tx_next - 1 && replay_queue.size() == 0 &&
        $realtime - tx_progress_time > tx_replay_timeout_ns) begin
      tx_timer_fires++;
      tx_timer_time = $realtime;
      note($sformatf("link partner replay timer: go-back replay from %0d", tx_acked + 1));
      tx_go_back(tx_acked + 1);
      tx_progress_time = $realtime;
    end
  endfunction

  function automatic void tx_on_ack(int number);
    tx_acked = number;
    tx_progress_time = $realtime;
  endfunction

  function automatic void tx_on_nak(int number);
    bit queued;
    if (number >= tx_next || number <= tx_acked) return;
    if (nak_ignore.exists(number) && nak_ignore[number] > 0) begin
      nak_ignore[number]--;
      return;
    end
    if (go_back_for.exists(number)) begin
      go_back_for.delete(number);
      go_back_count++;
      tx_go_back(number);
      return;
    end
    queued = 0;
    foreach (replay_queue[k])
      if (replay_queue[k] == number) queued = 1;
    if (queued) return;
    replay_queue.push_back(number);
    replay_ready.push_back($realtime + (nak_delay_for.exists(number) ? nak_delay_for[number] : 0.0));
    if (nak_delay_for.exists(number)) nak_delay_for.delete(number);
  endfunction

  function automatic void make_idle_word();
    for (int lane = 0; lane < 8; lane++)
      block_data[lane][0] = {32'hDEAD_0000 | 32'(lane), 32'(stream_cycle)};
    block_flags[0] = 3'b000;
    block_left = 1;
    block_pos = 0;
    if (data_since_skp) need_skp = 1;
    tx_replay_run = 0;
    idle_words++;
  endfunction

  function automatic void make_skp();
    for (int lane = 0; lane < 8; lane++) begin
      for (int w = 0; w < 3; w++) block_data[lane][w] = SKP_WORD;
      block_data[lane][3] = SKP_LAST_WORD;
      if (skp_corrupt_lanes[lane]) begin
        block_data[lane][skp_corrupt_word] = block_data[lane][skp_corrupt_word] ^ (64'h01 << (8 * skp_corrupt_byte));
        if (count_skp) exp_os[lane]++;
      end else if (count_skp) begin
        exp_skp[lane]++;
      end
      tx_lfsr[lane] = lane_seed(lane);
      drop_words[lane] = drop_pending[lane];
      drop_pending[lane] = 0;
    end
    if (skp_corrupt_lanes != 0) classify_exact = 0;
    skp_corrupt_lanes = 0;
    block_flags[0] = 3'b111;
    for (int w = 1; w < 4; w++) block_flags[w] = 3'b101;
    block_left = 4;
    block_pos = 0;
    need_skp = 0;
    data_since_skp = 0;
    flits_since_skp = 0;
    if (skp_interval_max > 0) skp_interval = rand_range(skp_interval_min, skp_interval_max);
  endfunction

  // os_cut 1 cuts the set after two words with a SKP, os_cut 2 with the next flit's data
  function automatic void make_other_os();
    for (int lane = 0; lane < 8; lane++) begin
      for (int w = 0; w < 4; w++) block_data[lane][w] = 64'h1E2D_3C4B_5A69_7887 ^ (64'(w) << 8 * lane);
      if (count_skp) exp_os[lane]++;
    end
    block_flags[0] = 3'b111;
    for (int w = 1; w < 4; w++) block_flags[w] = 3'b101;
    block_left = os_cut != 0 ? 2 : 4;
    block_pos = 0;

    // Follow with a SKP, because the dropped set leaves a gap in every lane at its own skew
    need_skp = 1;

    // Let the pending flit cut the set, then realign at a SKP before the flit after it
    if (os_cut == 2) begin
      need_skp = 0;
      flits_since_skp = skp_interval;
    end
    os_cut = 0;
  endfunction

  function automatic void make_flit(int number, bit replay);
    flit_t clean;
    flit_t sent;
    verdict_t verdict;
    int copy;
    int command;
    int field;
    longint key;
    recipe_t recipe;
    real start;
    bit pass;
    bit [22:0] state;
    bit [63:0] mask;

    // Choose the replay command and sequence field
    copy = copies_sent.exists(number) ? copies_sent[number] : 0;
    copies_sent[number] = copy + 1;
    copies_total++;
    if (!payload_of.exists(number)) payload_of[number] = random_payload(number);
    command = 0;
    field = number & 1023;
    if (replay && replay_implied && tx_replay_run && number == tx_last_sent + 1) begin
      command = rand_range(1, 3);
      field = rand_range(0, 1023);
    end else if (!replay && number == tx_last_sent + 1) begin
      if (command_override.exists(number)) begin
        command = command_override[number] >> 10;
        field = command_override[number] & 1023;
      end else if (!chance(tx_explicit_chance)) begin
        command = rand_range(1, 3);
        case (rand_range(0, 3))
          0: field = 300;
          1: field = (number + rand_range(-3, 3)) & 1023;
          default: field = rand_range(0, 1023);
        endcase
      end
    end

    // Build, encode and corrupt
    clean = payload_of[number];
    clean[8 * 236 +: 8] = {2'(command), clean[8 * 236 + 2 +: 4], 2'(field >> 8)};
    clean[8 * 237 +: 8] = 8'(field);
    key = longint'(number) * 64 + copy;
    recipe = copy_recipe.exists(key) ? copy_recipe[key] : random_recipe();
    clean = encode_flit(clean, recipe == ERR_BAD_CRC || recipe == ERR_BAD_CRC_CORRECTED);
    sent = apply_recipe(clean, recipe, key);
    verdict = classify(sent);
    pass = !verdict.fec_fail && !verdict.crc_fail;
    if (pass && verdict.fixed != clean)
      fail($sformatf("bench decoder miscorrects flit %0d recipe %0d", number, recipe));
    if (recipe inside {ERR_NONE, ERR_CORRECT_ONE, ERR_CORRECT_THREE, ERR_CORRECT_DLP,
                       ERR_CORRECT_CHECK, ERR_AT_POSITION} && !pass)
      fail($sformatf("bench encoder: flit %0d recipe %0d does not pass", number, recipe));
    if (recipe == ERR_UNCORRECTABLE && !verdict.fec_fail)
      fail($sformatf("bench encoder: flit %0d is not uncorrectable", number));
    if (recipe inside {ERR_BAD_CRC, ERR_BAD_CRC_CORRECTED} && (verdict.fec_fail || !verdict.crc_fail))
      fail($sformatf("bench encoder: flit %0d does not fail the CRC alone", number));

    // Record what the receiver should see
    if (pass || unknown_phase) begin
      if (!version_first.exists(number)) version_first[number] = clean;
      else if (version_first[number] != clean) version_second[number] = clean;
      good_sent[number] = 1;
    end
    if (unknown_phase) begin
      classify_exact = 0;
    end else begin
      if (verdict.fec_fail) exp_fec++;
      else if (verdict.crc_fail) exp_crc++;
      if (verdict.corrected) begin
        if (verdict.fec_fail) corrected_exact = 0;
        else exp_corrected++;
      end
    end
    start = $realtime + (2.5 + real'(max_skew)) * lane_period;
    copy_start[number] = start;
    if (!first_copy_start.exists(number)) first_copy_start[number] = start;
    if (trace_messages)
      note($sformatf("send %0d%s command %0d field %0d %s", number, replay ? " (replay)" : "", command, field,
                     pass ? "intact" : "failing"));
    model_decide(number, command, field, pass, start);
    tx_last_sent = number;
    tx_replay_run = replay;

    // Stripe and scramble
    for (int lane = 0; lane < 8; lane++) begin
      state = tx_lfsr[lane];
      for (int w = 0; w < 4; w++) begin
        block_data[lane][w] = lane_word(sent, lane, w);
        mask = scramble_mask(state);
        if (!scramble_off[lane]) block_data[lane][w] = block_data[lane][w] ^ mask;
      end
      tx_lfsr[lane] = state;
    end
    block_flags[0] = 3'b110;
    for (int w = 1; w < 4; w++) block_flags[w] = 3'b100;
    block_left = 4;
    block_pos = 0;
    data_since_skp = 1;
    flits_since_skp++;
  endfunction

  function automatic void start_block();
    int number;
    bit replay;
    if (pending_valid) begin
      if (need_skp) begin
        make_skp();
        return;
      end
      pending_valid = 0;
      make_flit(pending_number, pending_replay);
      return;
    end
    if (inject_skp) begin
      inject_skp = 0;
      count_skp = 0;
      make_skp();
      count_skp = 1;
      need_skp = 1;
      return;
    end
    if (os_burst > 0 && rst_lane_n) begin
      if (need_skp) begin
        make_skp();
      end else begin
        os_burst--;
        make_other_os();
      end
      return;
    end
    if (!tx_enable || !rst_lane_n) begin
      make_idle_word();
      return;
    end
    tx_timer_check();
    if (!tx_flit_available()) begin
      make_idle_word();
      return;
    end
    tx_take_flit(number, replay);
    if (need_skp || flits_since_skp >= skp_interval) begin
      pending_valid = 1;
      pending_number = number;
      pending_replay = replay;
      make_skp();
      return;
    end
    if (os_request > 0) begin
      os_request--;
      pending_valid = 1;
      pending_number = number;
      pending_replay = replay;
      make_other_os();
      return;
    end
    make_flit(number, replay);
  endfunction

  // Drive the PIPE pins between clk_lane rising edges
  always @(negedge clk_lane) begin
    int index;
    longint source;
    lane_cycles++;
    if (block_left == 0) start_block();
    index = int'(stream_cycle % HISTORY);
    for (int lane = 0; lane < 8; lane++) begin
      history_data[lane][index] = block_data[lane][block_pos];
      history_flags[lane][index] = block_flags[block_pos];

      // Drop a requested data word with valid low, from the second flit after a SKP on
      // and never the first word of a flit. A word dropped beside a marker would leave
      // the marker pair incomplete when deskew_start arrives.
      if (drop_words[lane] > 0 && block_flags[block_pos] == 3'b100 && flits_since_skp >= 2) begin
        history_flags[lane][index] = 3'b000;
        drop_words[lane]--;
      end
    end
    block_pos++;
    block_left--;
    for (int lane = 0; lane < 8; lane++) begin
      source = stream_cycle - lane_skew[lane];
      if (source < 0) begin
        pipe_rx_data[64 * lane +: 64] = 64'h0;
        {pipe_rx_valid[lane], pipe_rx_start_block[lane], pipe_rx_ordered_set[lane]} = 3'b000;
      end else begin
        pipe_rx_data[64 * lane +: 64] = history_data[lane][int'(source % HISTORY)];
        {pipe_rx_valid[lane], pipe_rx_start_block[lane], pipe_rx_ordered_set[lane]} =
          history_flags[lane][int'(source % HISTORY)];
      end
    end
    stream_cycle++;
  end

  // ---------------------------------------------------------------------------
  // PIPE word rules at the pins, for the cases that rely on them

  bit pipe_rules_on;
  longint rule_cycle;
  int rule_skew [8];
  bit rule_skew_moved;
  longint rule_flit_at_move;
  longint rule_last_flit;
  bit rule_synced [8];
  bit rule_await_skp [8];
  int rule_os_word [8];
  int rule_os_bytes [8];
  longint rule_os_start [8];
  longint rule_last_skp [8];
  int rule_flit_words [8];
  bit rule_gap [8];
  int rule_idle_run [8];
  int rule_idle_before [8];
  longint rule_reset_cycle;
  int rule_skps;
  int rule_moves;

  // Ordered sets seen on each lane: SKP, corrupted SKP or another set
  typedef enum int {OS_SKP, OS_SKP_CORRUPTED, OS_OTHER} os_kind_t;
  typedef struct {
    longint start;
    os_kind_t kind;
    int idle_before;
  } os_seen_t;
  os_seen_t rule_log [8][$];

  function automatic int skp_bytes(bit [63:0] word, bit last);
    bit [63:0] pattern;
    int count;
    pattern = last ? SKP_LAST_WORD : SKP_WORD;
    count = 0;
    for (int b = 0; b < 8; b++)
      if (word[8 * b +: 8] == pattern[8 * b +: 8]) count++;
    return count;
  endfunction

  // Start checking, with each lane synced at its first idle word or ordered set
  function automatic void start_pipe_rules();
    rule_skew = lane_skew;
    rule_skew_moved = 0;
    rule_last_flit = rule_cycle;
    rule_synced = '{default: 0};
    rule_await_skp = '{default: 0};
    rule_os_word = '{default: 0};
    rule_last_skp = '{default: -1000};
    rule_flit_words = '{default: 0};
    rule_gap = '{default: 0};
    rule_idle_run = '{default: 0};
    rule_idle_before = '{default: 0};
    rule_reset_cycle = -1;
    foreach (rule_log[lane]) rule_log[lane].delete();
    rule_skps = 0;
    rule_moves = 0;
    pipe_rules_on = 1;
  endfunction

  function automatic void pipe_rule_fail(int lane, string message);
    fail($sformatf("bench: PIPE words: lane %0d, clk_lane cycle %0d: %s", lane, rule_cycle, message));
  endfunction

  always @(posedge clk_lane) begin
    int low;
    int high;
    bit [63:0] word;
    rule_cycle++;
    if (pipe_rules_on) begin
      // Hold the skew within 8 cycles and note each change
      low = lane_skew[0];
      high = lane_skew[0];
      foreach (lane_skew[lane]) begin
        if (lane_skew[lane] < low) low = lane_skew[lane];
        if (lane_skew[lane] > high) high = lane_skew[lane];
      end
      if (high - low > 8)
        pipe_rule_fail(0, $sformatf("skew of %0d clk_lane cycles between lanes", high - low));
      if (lane_skew != rule_skew) begin
        rule_skew = lane_skew;
        rule_skew_moved = 1;
        rule_flit_at_move = rule_last_flit;
        rule_await_skp = '{default: 1};
        rule_moves++;
      end

      for (int lane = 0; lane < 8; lane++) begin
        word = pipe_rx_data[64 * lane +: 64];
        if (!rst_lane_n) begin
          rule_reset_cycle = rule_cycle;
          rule_log[lane].delete();
          rule_os_word[lane] = 0;
          rule_flit_words[lane] = 0;
          rule_gap[lane] = 0;
          rule_synced[lane] = 1;
        end

        // Idle word
        if (!pipe_rx_valid[lane]) begin
          if (rule_synced[lane] && rule_os_word[lane] != 0)
            pipe_rule_fail(lane, "idle word inside an ordered set");
          if (rule_synced[lane] && rule_flit_words[lane] % 4 != 0)
            pipe_rule_fail(lane, "idle word inside a flit");
          if (rule_flit_words[lane] != 0)
            rule_gap[lane] = 1;
          rule_flit_words[lane] = 0;
          rule_idle_run[lane]++;
          rule_synced[lane] = 1;

        // Ordered-set word
        end else if (pipe_rx_ordered_set[lane]) begin
          if (pipe_rx_start_block[lane]) begin
            if (rule_synced[lane] && rule_os_word[lane] != 0)
              pipe_rule_fail(lane, "ordered set cut short by another");
            if (rule_synced[lane] && rule_flit_words[lane] % 4 != 0)
              pipe_rule_fail(lane, "ordered set inside a flit");
            rule_synced[lane] = 1;
            rule_os_word[lane] = 1;
            rule_os_bytes[lane] = skp_bytes(word, 0);
            rule_os_start[lane] = rule_cycle;
            rule_idle_before[lane] = rule_idle_run[lane];
          end else if (rule_synced[lane] && rule_os_word[lane] == 0) begin
            pipe_rule_fail(lane, "ordered-set word without pipe_rx_start_block on its first word");
          end else if (rule_synced[lane]) begin
            rule_os_word[lane]++;
            rule_os_bytes[lane] += skp_bytes(word, rule_os_word[lane] == 4);
          end
          rule_flit_words[lane] = 0;
          rule_gap[lane] = 0;
          rule_idle_run[lane] = 0;

          // Take a set within four bytes of SKP as a SKP, corrupted or not
          if (rule_os_word[lane] == 4) begin
            rule_os_word[lane] = 0;
            if (rule_os_bytes[lane] >= 28) begin
              if (rule_os_start[lane] - rule_last_skp[lane] < 12)
                pipe_rule_fail(lane, $sformatf("SKP %0d clk_lane cycles after the one before", rule_os_start[lane] - rule_last_skp[lane]));
              if (rule_skew_moved && rule_os_start[lane] - rule_flit_at_move < 48)
                pipe_rule_fail(lane, $sformatf("first SKP after a change of skew %0d clk_lane cycles after the last flit word",
                                               rule_os_start[lane] - rule_flit_at_move));
              rule_skew_moved = 0;
              rule_last_skp[lane] = rule_os_start[lane];
              rule_await_skp[lane] = 0;
              rule_skps++;
            end
            rule_log[lane].push_back('{start: rule_os_start[lane], idle_before: rule_idle_before[lane],
                                       kind: rule_os_bytes[lane] == 32 ? OS_SKP : rule_os_bytes[lane] >= 28 ? OS_SKP_CORRUPTED : OS_OTHER});
          end

        // Flit word
        end else begin
          if (rule_os_word[lane] != 0)
            pipe_rule_fail(lane, "ordered set cut short by flit data");
          if (rule_await_skp[lane])
            pipe_rule_fail(lane, "flit data after a change of skew before the lane's next SKP");
          if (rule_gap[lane])
            pipe_rule_fail(lane, "idle words between flit words with no ordered set between");
          rule_flit_words[lane]++;
          rule_last_flit = rule_cycle;
          rule_idle_run[lane] = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ack/NAK port monitor and link-partner receiver

  function automatic bit in_lane_guard();
    return $realtime >= lane_fall_time && $realtime < lane_rise_time + real'(LANE_START_CYCLE) * lane_period;
  endfunction

  function automatic bit in_lane_quiet_window();
    return $realtime >= lane_fall_time + real'(LANE_RESET_ENTRY_CYCLES) * lane_period &&
           $realtime < lane_rise_time + real'(LANE_START_CYCLE) * lane_period;
  endfunction

  function automatic void resolve_samples(bit nak, int number, real launch, real previous_nak);
    real latency;
    bit excused;
    for (int k = samples.size() - 1; k >= 0; k--) begin
      if (samples[k].nak == nak && (nak ? samples[k].number == number : samples[k].number <= number)) begin
        excused = last_ready_low >= samples[k].start || previous_nak >= samples[k].start - 4.0 * lane_period;
        latency = launch - samples[k].start;
        if (!excused) begin
          latency_count++;
          if (latency > worst_latency) worst_latency = latency;
          if (nak) begin
            nak_latency_count++;
            if (latency > worst_nak_latency) worst_nak_latency = latency;
          end
          if (latency_enforce && latency > 36.0)
            fail($sformatf("decision latency of flit %0d is %0.2f ns, over 36 ns", samples[k].number, latency));
        end
        samples.delete(k);
      end
    end
  endfunction

  function automatic void take_message(bit [15:0] data, real launch);
    int d;
    int number;
    if (trace_messages)
      note($sformatf("%s %0d (launched %0.1f ns)", data[15:14] == 0 ? "ack" : "NAK", data[9:0], launch));
    if (data[13:10] != 0)
      fail($sformatf("ack/NAK message 0x%04h has nonzero bits 13 to 10", data));
    if (data[15:14] == 2'b00) begin
      d = (int'(data[9:0]) - last_ack) & 1023;

      // Repeat the ack only for a flit discarded as old
      if (d == 0 && last_ack >= 0) begin
        if (m_exact) begin
          int found;
          found = -1;
          foreach (m_old_discards[k])
            if (found < 0 && m_old_discards[k] < launch) found = k;
          if (found < 0) fail($sformatf("ack of %0d repeated without E moving or an old flit arriving", last_ack));
          else m_old_discards.delete(found);
        end
        acks_taken++;
        if (!ack_lost) tx_on_ack(last_ack);
        if (message_log_on) begin
          message_log_number.push_back(last_ack);
          message_log_nak.push_back(0);
          message_log_time.push_back(launch);
        end
        return;
      end
      while (m_old_discards.size() > 0 && m_old_discards[0] < launch - 40.0) void'(m_old_discards.pop_front());
      if (d == 0 || d > tx_next - 1 - last_ack) begin
        fail($sformatf("ack of %0d goes backwards or covers a flit not sent (last ack %0d, next %0d)",
                       data[9:0], last_ack, tx_next));
        return;
      end
      number = last_ack + d;
      for (int k = last_ack + 1; k <= number; k++)
        if (!good_sent.exists(k)) begin
          fail($sformatf("ack of %0d covers flit %0d, which was never sent intact", number, k));
          break;
        end
      if (m_exact && number >= m_E)
        fail($sformatf("ack of %0d covers a flit not accepted in order (expected below %0d)", number, m_E));
      acks_taken++;
      ack_deadline_number.push_back(number);
      // Count from the take, as rel_next is sampled then and releases go on while the ack waits
      ack_deadline_time.push_back($realtime + 100.0 + 4.0 * real'(number - rel_next + 1));
      last_ack = number;
      if (!ack_lost) tx_on_ack(number);
      resolve_samples(0, number, launch, last_nak_launch);
      if (message_log_on) begin
        message_log_number.push_back(number);
        message_log_nak.push_back(0);
        message_log_time.push_back(launch);
      end
    end else if (data[15:14] == 2'b01) begin
      d = (int'(data[9:0]) - last_ack) & 1023;
      if (d == 0 || d > tx_next - last_ack) begin
        fail($sformatf("NAK of %0d for a flit already acked or never sent (last ack %0d, next %0d)",
                       data[9:0], last_ack, tx_next));
        return;
      end
      number = last_ack + d;
      if (m_exact) begin
        if (!m_missing_at.exists(number))
          fail($sformatf("NAK of %0d, which was never missing", number));
        else if (m_accepted_at.exists(number) && m_accepted_at[number] < launch - 80.0)
          fail($sformatf("NAK of %0d long after it was accepted", number));
      end
      naks_taken++;
      if (number == watch_number) watch_times.push_back(launch);
      tx_on_nak(number);
      resolve_samples(1, number, launch, prior_nak_launch);
      if (message_log_on) begin
        message_log_number.push_back(number);
        message_log_nak.push_back(1);
        message_log_time.push_back(launch);
      end
    end else begin
      fail($sformatf("ack/NAK message 0x%04h has an unused type", data));
    end
  endfunction

  always @(negedge clk_dec_out) begin
    bit valid;
    bit [15:0] data;
    bit ready;
    real launch;
    valid = acknak_valid;
    data = acknak_data;
    if (in_lane_quiet_window() && valid)
      fail("acknak_valid is high while rst_lane_n is asserted");
    if (in_lane_guard()) begin
      prev_valid = 0;
      acknak_ready = 1;
    end else begin
      // Check that a presented message is held until taken
      if (prev_valid && !prev_taken && (!valid || data != prev_data))
        fail($sformatf("ack/NAK message 0x%04h changed or dropped before it was taken", prev_data));
      if (valid && prev_valid && !prev_taken) launch = prev_launch;
      else launch = last_dec_rise;
      if (valid && data[15:14] == 2'b01 && launch != prev_launch) begin
        prior_nak_launch = last_nak_launch;
        last_nak_launch = launch;
      end

      // Decide ready for the next clk_dec edge
      case (ready_mode)
        1: ready = 0;
        2: ready = chance(ready_chance);
        default: ready = 1;
      endcase
      acknak_ready = ready;
      if (!ready) last_ready_low = $realtime;
      if (valid && ready) take_message(data, launch);
      prev_valid = valid;
      prev_taken = valid && ready;
      prev_data = data;
      prev_launch = launch;

      // Check deadlines of releases and decisions
      while (ack_deadline_number.size() > 0 && rel_next > ack_deadline_number[0]) begin
        void'(ack_deadline_number.pop_front());
        void'(ack_deadline_time.pop_front());
      end
      if (ack_deadline_number.size() > 0 && $realtime > ack_deadline_time[0]) begin
        fail($sformatf("flit %0d was acked but not released in time", ack_deadline_number[0]));
        void'(ack_deadline_number.pop_front());
        void'(ack_deadline_time.pop_front());
      end
      for (int k = samples.size() - 1; k >= 0; k--)
        if ($realtime > samples[k].start + 36.0 + 3.0 * lane_period) begin
          if (latency_enforce && last_ready_low < samples[k].start &&
              last_nak_launch < samples[k].start - 4.0 * lane_period)
            fail($sformatf("no %s for flit %0d within 36 ns", samples[k].nak ? "NAK" : "ack",
                           samples[k].number));
          samples.delete(k);
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Flit output checker

  function automatic void check_release(flit_t f);
    bit match;
    string bytes;
    if (!version_first.exists(rel_next)) begin
      fail($sformatf("flit released as number %0d, which was never sent intact", rel_next));
      rel_next++;
      return;
    end
    match = f == version_first[rel_next] ||
            (version_second.exists(rel_next) && f == version_second[rel_next]);
    if (!match) begin
      bytes = "";
      for (int p = 0; p < 256; p++)
        if (get_byte(f, p) != get_byte(version_first[rel_next], p) && bytes.len() < 120)
          bytes = {bytes, $sformatf(" %0d:%02h/%02h", p, get_byte(f, p), get_byte(version_first[rel_next], p))};
      fail($sformatf("released flit %0d differs from the flit sent (byte:seen/sent)%s", rel_next, bytes));
    end
    if (trace_messages) note($sformatf("release %0d", rel_next));
    release_at[rel_next] = half0_time;
    version_first.delete(rel_next);
    if (version_second.exists(rel_next)) version_second.delete(rel_next);
    if (payload_of.exists(rel_next - 200)) payload_of.delete(rel_next - 200);
    rel_next++;
  endfunction

  always @(negedge clk_flit_out) begin
    if (in_lane_quiet_window() && flit_valid)
      fail("flit_valid is high while rst_lane_n is asserted");
    if (in_lane_guard()) begin
      have_half0 = 0;
    end else if (flit_valid) begin
      if ($isunknown(flit_data) || $isunknown(flit_half))
        fail("flit_data or flit_half is unknown while flit_valid is high");
      if (!flit_half) begin
        if (have_half0) fail("half 0 followed by half 0");
        have_half0 = 1;
        half0_data = flit_data;
        half0_time = $realtime;
      end else begin
        if (!have_half0) fail("half 1 without half 0");
        else check_release({flit_data, half0_data});
        have_half0 = 0;
      end
    end else if (have_half0) begin
      fail("half 0 not followed by half 1 in the next clk_flit cycle");
      have_half0 = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring master

  always @(negedge clk_ring) begin
    if ($realtime >= ring_fall_time + real'(RING_RESET_ENTRY_CYCLES) * ring_period &&
        $realtime < ring_rise_time && ring_out_valid)
      fail("ring_out_valid is high while rst_ring_n is asserted");
    if (ring_out_valid) begin
      if (!ring_word_pending) begin
        ring_header_word = ring_out_data;
        ring_word_pending = 1;
      end else begin
        ring_frames_header.push_back(int'(ring_header_word));
        ring_frames_data.push_back(int'(ring_out_data));
        ring_frames_time.push_back($realtime);
        ring_word_pending = 0;
      end
    end else if (ring_word_pending) begin
      if (!ring_tolerate) fail("ring frame of one word");
      ring_word_pending = 0;
    end
  end

  // Log every ring output word, marking the first of each burst
  always @(negedge clk_ring) begin
    if (ring_log_on && ring_out_valid) begin
      ring_log_data.push_back(ring_out_data);
      ring_log_first.push_back(!ring_log_previous);
    end
    ring_log_previous = ring_out_valid;
  end

  task automatic ring_do_send(input bit write, input int node, input int address, input bit [15:0] data);
    ring_in_valid = 1;
    ring_in_data = {write, 1'b0, 4'(node), 2'b00, 8'(address)};
    @(negedge clk_ring);
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data = 16'(rand32());
  endtask

  real ring_returned_at;

  task automatic ring_do_collect(input bit write, input int node, input int address,
                              output bit done, output bit [15:0] data, output bit lost);
    bit [15:0] header;
    header = {write, 1'b0, 4'(node), 2'b00, 8'(address)};
    ring_returned_at = 1.0e12;
    lost = 1;
    done = 0;
    data = 0;
    for (int k = 0; k < 60 && lost; k++) begin
      if (ring_frames_header.size() > 0) begin
        if ((ring_frames_header[0] & 'hBFFF) != int'(header)) begin
          if (!ring_tolerate)
            fail($sformatf("ring returned frame 0x%04h while 0x%04h was expected", ring_frames_header[0], header));
        end else begin
          done = ring_frames_header[0][14];
          data = 16'(ring_frames_data[0]);
          ring_returned_at = ring_frames_time[0];
          lost = 0;
        end
        void'(ring_frames_header.pop_front());
        void'(ring_frames_data.pop_front());
        void'(ring_frames_time.pop_front());
      end else begin
        @(negedge clk_ring);
      end
    end
  endtask

  // Requests to the ring master process, which keeps the accesses out of line
  int ring_request;
  bit ring_request_write;
  int ring_request_node;
  int ring_request_address;
  bit [15:0] ring_request_data;
  bit ring_result_done;
  bit [15:0] ring_result_data;
  bit ring_result_lost;

  initial begin
    ring_request = 0;
    forever begin
      wait (ring_request != 0);
      if (ring_request == 1) begin
        ring_do_send(ring_request_write, ring_request_node, ring_request_address, ring_request_data);
      end else if (ring_request == 2) begin
        ring_do_collect(ring_request_write, ring_request_node, ring_request_address,
                        ring_result_done, ring_result_data, ring_result_lost);
      end else begin
        @(negedge clk_ring);
        ring_do_send(ring_request_write, ring_request_node, ring_request_address, ring_request_data);
        ring_do_collect(ring_request_write, ring_request_node, ring_request_address,
                        ring_result_done, ring_result_data, ring_result_lost);
      end
      ring_request = 0;
    end
  end

  task automatic ring_call(input int kind, input bit write, input int node, input int address, input bit [15:0] data);
    ring_request_write = write;
    ring_request_node = node;
    ring_request_address = address;
    ring_request_data = data;
    ring_request = kind;
    wait (ring_request == 0);
  endtask

  task automatic ring_send(input bit write, input int node, input int address, input bit [15:0] data);
    ring_call(1, write, node, address, data);
  endtask

  task automatic ring_collect(input bit write, input int node, input int address,
                              output bit done, output bit [15:0] data, output bit lost);
    ring_call(2, write, node, address, 0);
    done = ring_result_done;
    data = ring_result_data;
    lost = ring_result_lost;
  endtask

  task automatic ring_access(input bit write, input int node, input int address, input bit [15:0] wdata,
                             output bit done, output bit [15:0] rdata, output bit lost);
    ring_call(3, write, node, address, write ? wdata : 16'(rand32()));
    done = ring_result_done;
    rdata = ring_result_data;
    lost = ring_result_lost;
  endtask

  task automatic ring_read(input int node, input int address, output bit [15:0] value);
    bit done;
    bit lost;
    ring_access(0, node, address, 0, done, value, lost);
    if (lost) fail($sformatf("ring read of node %0d address 0x%02h was lost", node, address));
    else if (!done) fail($sformatf("ring read of node %0d address 0x%02h came back with done clear", node, address));
  endtask

  task automatic ring_write(input int node, input int address, input bit [15:0] value);
    bit done;
    bit lost;
    bit [15:0] data;
    done = 0;
    for (int attempt = 0; attempt < 6 && !done; attempt++) begin
      ring_access(1, node, address, value, done, data, lost);
      if (!done) repeat (20) @(negedge clk_ring);
    end
    if (!done) fail($sformatf("ring write of node %0d address 0x%02h was never served", node, address));
  endtask

  task automatic expect_register(input int node, input int address, input int mask, input int expected, input string name);
    bit [15:0] value;
    ring_read(node, address, value);
    if ((int'(value) & mask) != (expected & mask))
      fail($sformatf("%s (node %0d) reads 0x%04h, expected 0x%04h", name, node, int'(value) & mask, expected & mask));
  endtask

  // Register checks, queued and then read in one loop
  int check_node [$];
  int check_address [$];
  int check_mask [$];
  int check_value [$];
  string check_name [$];

  function automatic void want(input int node, input int address, input int mask, input int expected, input string name);
    check_node.push_back(node);
    check_address.push_back(address);
    check_mask.push_back(mask);
    check_value.push_back(expected);
    check_name.push_back(name);
  endfunction

  task automatic run_checks();
    while (check_node.size() > 0) begin
      expect_register(check_node[0], check_address[0], check_mask[0], check_value[0], check_name[0]);
      void'(check_node.pop_front());
      void'(check_address.pop_front());
      void'(check_mask.pop_front());
      void'(check_value.pop_front());
      void'(check_name.pop_front());
    end
  endtask

  // Read every counter after the link is quiet and compare with the bench
  task automatic check_counters(input string label, input bit lanes_clean);
    int naks_before;
    bit [15:0] value;
    repeat (40) @(negedge clk_ring);
    note($sformatf("checking counters (%s)", label));
    if (m_exact) begin
      want(8, 'h10, 'hFFFF, exp_accepted, "FLITS_ACCEPTED");
      want(8, 'h14, 'hFFFF, exp_dup, "DUPLICATES");
      want(8, 'h15, 'hFFFF, exp_cap, "CAP_DISCARDS");
      want(8, 'h19, 'hFFFF, exp_unnumbered, "UNNUMBERED");
      want(8, 'h03, 'h0FFF, (m_E & 1023) | (int'(m_known) << 10) | (int'(m_missing_count > 0) << 11),
           "DECISION_STATUS");
    end else begin
      want(8, 'h03, 'h03FF, tx_next & 1023, "DECISION_STATUS");
    end
    if (classify_exact) begin
      if (corrected_exact) want(8, 'h11, 'hFFFF, exp_corrected, "FLITS_CORRECTED");
      want(8, 'h12, 'hFFFF, exp_fec, "FEC_FAILS");
      want(8, 'h13, 'hFFFF, exp_crc, "CRC_FAILS");
      want(8, 'h18, 'hFFFF, 0, "FRAMING_ERRORS");
    end
    want(8, 'h05, 'h00FF, 0, "OCCUPANCY");
    if (lanes_clean) begin
      want(8, 'h17, 'hFFFF, 0, "DESKEW_TIMEOUTS");
      for (int lane = 0; lane < 8; lane++) begin
        want(lane, 'h01, 'h0003, 1, "LANE_STATUS");
        want(lane, 'h03, 'hFFFF, exp_skp[lane], "SKP_COUNT");
        want(lane, 'h04, 'hFFFF, exp_os[lane], "OS_DROPPED");
        want(lane, 'h05, 'hFFFF, 0, "FIFO_OVERFLOWS");
      end
    end
    naks_before = naks_taken;
    run_checks();

    // A number NAKed before it was sent is NAKed again at every re-NAK timeout
    ring_read(8, 'h16, value);
    if (int'(value) < (naks_before & 'hFFFF) || int'(value) > (naks_taken & 'hFFFF))
      fail($sformatf("NAKS_SENT reads %0d, the bench took %0d to %0d NAKs", value, naks_before, naks_taken));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers

  task automatic set_skews(input int low, input int high, input bit spread);
    for (int lane = 0; lane < 8; lane++) lane_skew[lane] = rand_range(low, high);
    if (spread) begin
      lane_skew[0] = low;
      lane_skew[7] = high;
    end
    max_skew = 0;
    for (int lane = 0; lane < 8; lane++)
      if (lane_skew[lane] > max_skew) max_skew = lane_skew[lane];
  endtask

  // Stop the stream, let the delay lines empty and change skew
  task automatic pause_stream(input real idle_ns);
    tx_enable = 0;
    while (block_left > 0 || pending_valid) @(negedge clk_lane);
    #(idle_ns);
  endtask

  task automatic send_flits(input int count);
    tx_budget += count;
    tx_enable = 1;
    while (tx_budget > 0) @(negedge clk_lane);
  endtask

  task automatic drain(input real timeout_ns, input string label);
    real deadline;
    deadline = $realtime + timeout_ns;
    tx_enable = 1;
    while (!(tx_budget == 0 && tx_acked == tx_next - 1 && rel_next == tx_next &&
             replay_queue.size() == 0 && !pending_valid) && $realtime < deadline)
      @(negedge clk_lane);
    if ($realtime >= deadline)
      fail($sformatf("%s: link did not drain (sent %0d, acked up to %0d, released %0d, replays queued %0d)",
                     label, tx_next, tx_acked, rel_next, replay_queue.size()));
    else
      note($sformatf("%s: %0d flits released and acked", label, tx_next));
  endtask

  // Enable the transmitter so that its first word is taken in the first clk_lane cycle allowed
  task automatic start_link();
    while (cycles_since_rise < LANE_START_CYCLE - 1) begin
      @(posedge clk_lane);
      #(lane_period / 10.0);
    end
    tx_enable = 1;
  endtask

  function automatic real lane_reset_min_ns();
    return real'(LANE_RESET_MIN_CYCLES) * lane_period;
  endfunction

  function automatic real ring_reset_min_ns();
    return real'(RING_RESET_MIN_CYCLES) * ring_period;
  endfunction

  task automatic lane_reset(input real length_ns);
    rst_lane_n = 0;
    lane_fall_time = $realtime;
    lane_rise_time = 1.0e12;
    clear_link_state();
    #(length_ns);
    rst_lane_n = 1;
    lane_rise_time = $realtime;
  endtask

  task automatic ring_reset(input real length_ns);
    rst_ring_n = 0;
    ring_fall_time = $realtime;
    ring_rise_time = 1.0e12;
    #(length_ns);
    rst_ring_n = 1;
    ring_rise_time = $realtime;
  endtask

  // Wait for the given number of clk_ring rising edges after rst_ring_n rose, then drive at the falling edge
  task automatic wait_ring_cycles_after_rise(input int cycles);
    for (int k = 0; k < cycles; k++) @(posedge clk_ring);
    @(negedge clk_ring);
  endtask

  task automatic set_renak(input int value);
    ring_write(8, 'h01, 16'(value));
    expect_register(8, 'h01, 'hFFFF, value, "RENAK_TIMEOUT");
  endtask

  task automatic print_latency();
    $display("FIGURE decision_latency_ns %0.2f", worst_latency);
    note($sformatf("latency measured on %0d flits, worst %0.2f ns", latency_count, worst_latency));
  endtask

  // Close random traffic with intact explicit flits inside the window. A good
  // implied flit after a failure, or a flit beyond the window, is NAKed only
  // once a later numbered flit in the window passes it.
  task automatic send_clean_tail(input int count);
    int weights [11];
    real explicit_chance;
    int limit;
    weights = recipe_weight;
    explicit_chance = tx_explicit_chance;
    limit = tx_outstanding_limit;
    set_weights(1, 0, 0, 0, 0, 0, 0, 0, 0);
    tx_explicit_chance = 1.0;
    tx_outstanding_limit = 128;
    send_flits(count);
    recipe_weight = weights;
    tx_explicit_chance = explicit_chance;
    tx_outstanding_limit = limit;
  endtask

  task automatic expect_no_timer();
    if (tx_timer_fires != 0)
      fail($sformatf("link partner replay timer fired %0d times: a lost flit was never NAKed", tx_timer_fires));
  endtask

  // ---------------------------------------------------------------------------
  // Known-answer vectors of the reference model against the bench's encoder

  bit [63:0] vectors [0:4095];

  function automatic flit_t vector_flit(int base);
    flit_t f;
    for (int w = 0; w < 32; w++) f[64 * w +: 64] = vectors[base + w];
    return f;
  endfunction

  task automatic check_vectors();
    int records;
    int base;
    flit_t sent;
    flit_t received;
    flit_t stripped;
    verdict_t verdict;
    bit [22:0] state [8];
    bit [22:0] lfsr;
    bit [63:0] mask;
    bit [63:0] word;
    bit [63:0] status;
    int mismatches;
    for (int k = 0; k < 4096; k++) vectors[k] = '1;
    $readmemh("tests/cases/flit_vectors.hex", vectors);
    records = int'(vectors[0]);
    if (vectors[0] == '1 || records <= 0 || records > 24) begin
      fail("cannot read tests/cases/flit_vectors.hex");
      return;
    end
    mismatches = 0;
    for (int r = 0; r < records; r++) begin
      base = 1 + 168 * r;
      sent = vector_flit(base + 1);
      received = vector_flit(base + 33);
      status = vectors[base + 165];

      // Encoder: CRC and check bytes of the sent flit
      stripped = sent;
      for (int p = 242; p < 256; p++) stripped = put_byte(stripped, p, 8'h00);
      verdict = classify(sent);
      if (!verdict.crc_fail && encode_flit(stripped, 0) != sent) begin
        fail($sformatf("vector %0d: bench encoder gives other CRC or check bytes than the model", r));
        mismatches++;
      end

      // Decoder and CRC check of the received flit
      verdict = classify(received);
      if (verdict.fec_fail != status[17] || (!verdict.fec_fail && verdict.crc_fail != status[18]) ||
          (!verdict.fec_fail && !verdict.crc_fail) != status[16] ||
          (!verdict.fec_fail && verdict.corrected) != status[19]) begin
        fail($sformatf("vector %0d: bench verdict fec %0d crc %0d corrected %0d, model status 0x%05h",
                       r, verdict.fec_fail, verdict.crc_fail, verdict.corrected, status[19:0]));
        mismatches++;
      end
      if (status[16] && (verdict.fixed != sent ||
                         {verdict.fixed[8 * 236 +: 2], verdict.fixed[8 * 237 +: 8]} != status[9:0] ||
                         verdict.fixed[8 * 236 + 6 +: 2] != status[13:12])) begin
        fail($sformatf("vector %0d: bench correction differs from the model", r));
        mismatches++;
      end

      // Striping and scrambling of the PIPE words
      for (int lane = 0; lane < 8; lane++) begin
        if (r == 0 || vectors[base][16]) state[lane] = lane_seed(lane);
        lfsr = state[lane];
        for (int w = 0; w < 4; w++) begin
          mask = scramble_mask(lfsr);
          word = lane_word(received, lane, w) ^ mask;
          if (word != vectors[base + 65 + 4 * lane + w]) begin
            fail($sformatf("vector %0d: lane %0d word %0d is %016h in the bench, %016h in the model",
                           r, lane, w, word, vectors[base + 65 + 4 * lane + w]));
            mismatches++;
          end
        end
        state[lane] = lfsr;
        for (int h = 0; h < 2; h++)
          if (vectors[base + 97 + 8 * lane + 4 * h] != lane_word(received, lane, 2 * h) ||
              vectors[base + 98 + 8 * lane + 4 * h] != lane_word(received, lane, 2 * h + 1)) begin
            fail($sformatf("vector %0d: lane %0d half %0d lane_data differs from the bench striping", r, lane, h));
            mismatches++;
          end
      end
    end
    note($sformatf("%0d known-answer vectors checked against the bench encoder, %0d mismatches", records, mismatches));
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the counterexamples of the protocol models

  function automatic void start_message_log();
    message_log_number.delete();
    message_log_nak.delete();
    message_log_time.delete();
    message_log_on = 1;
  endfunction

  // Arrivals at the cap find a slot only through the allocator fallback
  task automatic case_cap_fallback();
    int found;
    int peak;
    int polls;
    int idle_before;
    int skp_before;
    real ack_launch;
    bit polling;
    bit [15:0] value;
    note("cap with the allocator fallback: flit 0 fails, 1 to 123 held, its replay and 124 on back to back");
    lane_reset(lane_reset_min_ns());
    skp_interval = 200;
    tx_explicit_chance = 0.0;
    set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
    plan_copy(0, 0, ERR_BAD_CRC);
    command_override[1] = 1;
    nak_delay_for[0] = 1.0e6;
    watch_number = 124;
    watch_times.delete();
    start_message_log();
    tx_budget = 124;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);

    // Release the replay of 0 right behind flit 123, then 124 to 139
    found = -1;
    foreach (replay_queue[k])
      if (replay_queue[k] == 0) found = k;
    if (found < 0) begin
      fail("flit 0 was not NAKed before flit 123 was sent");
      return;
    end
    replay_ready[found] = $realtime;
    idle_before = idle_words;
    skp_before = exp_skp[0];
    tx_budget = 16;
    peak = 0;
    polls = 0;
    polling = 1;
    fork
      begin
        while (tx_budget > 0) @(negedge clk_lane);
        if (idle_words != idle_before || exp_skp[0] != skp_before)
          fail("bench: idle words or a SKP between the replay of 0 and flit 139");
        drain(6000.0, "cap with the allocator fallback");
        polling = 0;
      end
      begin
        while (polling) begin
          ring_read(8, 'h05, value);
          polls++;
          if (int'(value[7:0]) > peak) peak = int'(value[7:0]);
        end
      end
    join
    message_log_on = 0;
    watch_number = -1;

    // Check occupancy, counters and the cap discards of 124 and 125
    note($sformatf("OCCUPANCY peak %0d over %0d reads", peak, polls));
    if (peak > LIMIT) fail($sformatf("OCCUPANCY read %0d, above %0d", peak, LIMIT));
    if (peak < LIMIT - 2) fail($sformatf("OCCUPANCY peaked at %0d, so the cap was not reached", peak));
    want(8, 'h10, 'hFFFF, 140, "FLITS_ACCEPTED after the cap case");
    want(8, 'h15, 'hFFFF, 2, "CAP_DISCARDS after the cap case");
    want(8, 'h13, 'hFFFF, 1, "CRC_FAILS after the cap case");
    want(8, 'h14, 'hFFFF, 0, "DUPLICATES after the cap case");
    want(8, 'h05, 'h00FF, 0, "OCCUPANCY after the cap case");
    want(8, 'h03, 'h0FFF, 140 | (1 << 10), "DECISION_STATUS after the cap case");
    run_checks();

    // 124 is missing but not due after its cap discard, so only the re-NAK sends it
    ack_launch = -1.0;
    foreach (message_log_number[k])
      if (!message_log_nak[k] && message_log_number[k] == 123 && ack_launch < 0.0) ack_launch = message_log_time[k];
    if (ack_launch < 0.0) fail("no ack of 123 after the replay of 0");
    else if (watch_times.size() == 0) fail("124 was never NAKed after its cap discard");
    else if (watch_times[0] < ack_launch + 4.0 * 256.0 - 12.0)
      fail($sformatf("124 was NAKed %0.1f ns after the ack of 123, before the re-NAK timeout of 256 cycles",
                     watch_times[0] - ack_launch));
    else
      note($sformatf("124 NAKed %0.1f ns after the ack of 123", watch_times[0] - ack_launch));
  endtask

  // Good implied flits after a failure are recovered only by the partner's timer
  task automatic case_implied_after_failure();
    int fires;
    real nak_launch;
    real ack_launch;
    int final_ack;
    note("flit 10 fails, 11 and 12 good with implied numbers, nothing after them");
    lane_reset(lane_reset_min_ns());
    replay_implied = 1;
    plan_copy(10, 0, ERR_BAD_CRC);
    command_override[11] = (1 << 10) | 300;
    command_override[12] = (3 << 10) | 12;
    fires = tx_timer_fires;
    start_message_log();
    tx_budget = 13;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    drain(6000.0, "implied flits after a failure");
    message_log_on = 0;

    // NAK of 10, ack of 10 after its replay, then the timer, never a NAK of 11 or 12
    if (tx_timer_fires != fires + 1)
      fail($sformatf("link partner replay timer fired %0d times, expected once", tx_timer_fires - fires));
    nak_launch = -1.0;
    ack_launch = -1.0;
    final_ack = -1;
    foreach (message_log_number[k]) begin
      if (message_log_nak[k] && message_log_number[k] == 10 && nak_launch < 0.0) nak_launch = message_log_time[k];
      if (message_log_nak[k] && message_log_number[k] > 10)
        fail($sformatf("NAK of %0d, whose number the receiver could not know", message_log_number[k]));
      if (!message_log_nak[k] && message_log_number[k] == 10) ack_launch = message_log_time[k];
      if (!message_log_nak[k]) final_ack = message_log_number[k];
    end
    if (nak_launch < 0.0) fail("failed flit 10 was not NAKed");
    if (ack_launch < nak_launch) fail("no ack of 10 after the NAK of 10");
    else if (ack_launch > tx_timer_time) fail("the ack of 10 came only after the link partner's replay timer");
    if (final_ack != 12) fail($sformatf("last ack is %0d, expected 12", final_ack));
    if (exp_unnumbered != 2) fail($sformatf("bench: %0d unnumbered flits, expected 2", exp_unnumbered));
    check_counters("implied flits after a failure", 1);
  endtask

  // A lost final ack is answered by acks of the duplicates
  task automatic case_lost_ack();
    int fires;
    real deadline;
    bit repeated;
    note("flits 0 to 4, every ack up to the ack of 4 lost on its way to the link partner");
    lane_reset(lane_reset_min_ns());
    replay_implied = 1;
    ack_lost = 1;
    fires = tx_timer_fires;
    start_message_log();
    tx_budget = 5;
    start_link();
    deadline = $realtime + 500.0;
    while (last_ack != 4 && $realtime < deadline) @(negedge clk_dec_out);
    ack_lost = 0;
    if (last_ack != 4) fail("no ack of 4 for flits 0 to 4");
    drain(6000.0, "lost ack");
    message_log_on = 0;

    // The replays of 0 to 4 are duplicates, each repeats the ack of 4, none is released
    if (tx_timer_fires != fires + 1)
      fail($sformatf("link partner replay timer fired %0d times, expected once", tx_timer_fires - fires));
    repeated = 0;
    foreach (message_log_number[k]) begin
      if (message_log_nak[k]) fail($sformatf("NAK of %0d without a failed flit", message_log_number[k]));
      else if (message_log_time[k] > tx_timer_time && message_log_number[k] == 4) repeated = 1;
      else if (message_log_time[k] > tx_timer_time) fail($sformatf("ack of %0d after the replay timer", message_log_number[k]));
    end
    if (!repeated) fail("the ack of 4 was not sent again for the duplicates");
    if (exp_dup != 5) fail($sformatf("bench: %0d duplicates, expected 5", exp_dup));
    if (rel_next != 5) fail($sformatf("%0d flits released, expected 5", rel_next));
    check_counters("lost ack", 1);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    real window;
    real throughput;
    set_skews(0, 6, 1);
    skp_interval = 256;
    tx_explicit_chance = 0.3;
    latency_enforce = 1;
    set_weights(30, 30, 20, 10, 10, 0, 0, 0, 0);
    for (int n = 260; n < 460; n++) plan_copy(n, 0, ERR_CORRECT_THREE);
    tx_budget = 600;
    start_link();
    set_renak('hFFFF);
    note("sustained traffic, 600 flits, errors in all three codes of flits 260 to 459");
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "workload");
    if (naks_taken != 0) fail($sformatf("%0d NAKs without any failed flit", naks_taken));
    if (!release_at.exists(300) || !release_at.exists(428)) begin
      fail("throughput window not released");
    end else begin
      window = release_at[428] - release_at[300];
      throughput = 128.0 * 256.0 / window;
      $display("FIGURE throughput_gbyte_s %0.2f", throughput);
      if (throughput < 64.0 - 1.0e-6)
        fail($sformatf("throughput %0.2f GB/s is below 64.0", throughput));
    end
    print_latency();
    if (worst_latency > 36.0) fail("decision latency over 36 ns");
    expect_no_timer();
    check_counters("workload", 1);
  endtask

  task automatic test_positions();
    check_vectors();
    set_skews(0, 8, 1);
    skp_interval = 64;
    tx_explicit_chance = 0.5;
    latency_enforce = 1;
    set_weights(1, 0, 0, 0, 0, 0, 0, 0, 0);
    for (int p = 0; p < 256; p++) begin
      plan_position(p, p, rand_nonzero_byte());
      plan_position(256 + p, p, 8'hFF ^ 8'(p));
      if (p == 255) plan_position(256 + p, p, 8'h5A);
    end
    tx_budget = 512;
    start_link();
    set_renak('hFFFF);
    note("single-byte error at each of the 256 positions, twice");
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "positions");
    if (naks_taken != 0) fail($sformatf("%0d NAKs without any failed flit", naks_taken));
    if (exp_corrected != 512) fail("bench: positions run did not plan 512 corrected flits");
    print_latency();
    expect_no_timer();
    check_counters("positions", 1);
  endtask

  task automatic test_errors();
    int count;
    set_skews(0, 5, 0);
    skp_interval = 48;
    tx_explicit_chance = 0.3;
    latency_enforce = 1;
    set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
    plan_copy(20, 0, ERR_UNCORRECTABLE);
    plan_copy(30, 0, ERR_BAD_CRC);
    plan_copy(40, 0, ERR_UNCORRECTABLE);
    plan_copy(50, 0, ERR_BAD_CRC);
    plan_copy(60, 0, ERR_BAD_CRC_CORRECTED);
    plan_copy(70, 0, ERR_DLP_DOUBLE);
    plan_copy(80, 0, ERR_DLP_DOUBLE);
    for (int n = 90; n < 100; n++) plan_copy(n, 0, ERR_CORRECT_DLP);
    command_override[120] = (1 << 10) | 300;
    command_override[121] = (2 << 10) | 0;
    command_override[122] = (3 << 10) | 1023;
    command_override[123] = (1 << 10) | 123;
    command_override[124] = (1 << 10) | 129;
    command_override[125] = (3 << 10) | 300;
    command_override[126] = (2 << 10) | 126;
    tx_budget = 140;
    start_link();
    set_renak('hFFFF);
    note("isolated FEC, CRC and DLP failures, commands with foreign sequence fields");
    os_request = 1;
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "isolated failures");

    // Cut an ordered set short with a new start block on every lane
    note("ordered set cut short by a SKP on every lane");
    os_cut = 1;
    os_request = 1;
    send_flits(20);
    drain(3000.0, "ordered set cut by a SKP");
    if (os_request != 0 || os_cut != 0) fail("bench: the cut ordered set was not sent");

    // Two failed flits in a row, then flits without explicit numbers
    note("two failed flits in a row followed by implied numbers");
    tx_explicit_chance = 0.0;
    plan_copy(150, 0, ERR_UNCORRECTABLE);
    plan_copy(151, 0, ERR_BAD_CRC);
    send_flits(60);
    tx_explicit_chance = 0.3;
    send_flits(40);
    drain(3000.0, "consecutive failures");
    if (exp_unnumbered == 0) fail("bench: no unnumbered flit was produced");

    // Hold back the replay of a failed flit while about 65 implied flits pass
    // unnumbered, three times, so that some run covers every position of the
    // window. The first explicit flit after the replay must make each missing.
    note("runs of unnumbered flits over every position of the window");
    for (int k = 0; k < 128; k++) m_unnumbered_at[k] = 0;
    latency_enforce = 0;
    tx_explicit_chance = 0.0;
    for (int start = 0; start < 128; start += 48) begin
      count = (start - 1 - tx_next) % 128;
      if (count < 0) count += 128;
      plan_copy(tx_next + count, 0, ERR_UNCORRECTABLE);
      nak_delay_for[tx_next + count] = 240.0;
      send_flits(count + 90);
      drain(3000.0, "unnumbered run");
    end
    tx_explicit_chance = 0.3;
    latency_enforce = 1;
    count = 0;
    for (int k = 0; k < 128; k++) count += m_unnumbered_at[k];
    if (count != 128) fail($sformatf("bench: unnumbered flits covered %0d of 128 window positions", count));

    // A failed flit with nothing after it
    note("failed flit with nothing after it");
    plan_copy(tx_next + 9, 0, ERR_UNCORRECTABLE);
    count = nak_latency_count;
    send_flits(10);
    drain(3000.0, "failed last flit");
    if (nak_latency_count != count + 1)
      fail("the NAK of the failed last flit was not measured");
    note($sformatf("NAK latency measured on %0d failed flits, worst %0.2f ns", nak_latency_count, worst_nak_latency));
    print_latency();
    expect_no_timer();
    check_counters("errors", 1);

    case_implied_after_failure();
    case_lost_ack();
  endtask

  // Fill the link partner's window with flits 100 to 227 whose acks are lost.
  // Its replay timer resends them from an explicit 100, whose copy fails while
  // N is known, so 228 is NAKed before it is sent. The replays of 101 on are
  // duplicates that make the ack of 227 due. With a timeout of one clk_dec
  // cycle the ack must still get its turn between the NAKs of 228.
  task automatic case_renak_ack_turn(input int timeout);
    real bound;
    real deadline;
    real ack_launch;
    int fires;
    int naks_228;
    int naks_after;
    string outcome;
    note($sformatf("RENAK_TIMEOUT %0d: window full with flits 100 to 227 unacked, replay of 100 fails, 228 NAKed before it is sent",
                   timeout));
    pause_stream(60.0);
    lane_reset(lane_reset_min_ns());
    set_skews(0, 4, 0);
    skp_interval = 64;
    tx_explicit_chance = 0.3;
    set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
    tx_outstanding_limit = 128;
    set_renak(timeout);
    fires = tx_timer_fires;

    // Send flits 0 to 99 acked, then 100 to 227 with every ack lost
    tx_budget = 100;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "flits 0 to 99");
    ack_lost = 1;
    plan_copy(100, 1, ERR_UNCORRECTABLE);
    tx_budget = 128;
    while (tx_budget > 0) @(negedge clk_lane);
    deadline = $realtime + 2000.0;
    while (last_ack != 227 && $realtime < deadline) @(negedge clk_dec_out);
    if (last_ack != 227) begin
      fail($sformatf("flits 100 to 227 were not acked (last ack %0d)", last_ack));
      return;
    end
    ack_lost = 0;
    tx_budget = 40;
    start_message_log();

    // Wait for the link partner's timer and the replays
    deadline = $realtime + 2.0 * tx_replay_timeout_ns;
    while (!(copies_sent.exists(101) && copies_sent[101] >= 2) && $realtime < deadline) @(negedge clk_lane);
    if (tx_timer_fires != fires + 1 || copies_sent[101] < 2) begin
      fail("the link partner's replay timer did not resend flits 100 to 227");
      return;
    end

    // Expect the ack within the decision latency limit plus one clk_dec
    // cycle for the NAK of 228 ahead of it and one of margin
    bound = copy_start[101] + 36.0 + 8.0 * lane_period;
    note($sformatf("replay of 101 sent, ack of 227 due by %0.1f ns", bound));
    deadline = $realtime + 1000.0;
    ack_launch = -1.0;
    while (ack_launch < 0.0 && $realtime < deadline) begin
      @(negedge clk_dec_out);
      foreach (message_log_number[m])
        if (!message_log_nak[m] && message_log_number[m] == 227 && ack_launch < 0.0) ack_launch = message_log_time[m];
    end
    naks_228 = 0;
    foreach (message_log_number[m])
      if (message_log_nak[m] && message_log_number[m] == 228) naks_228++;
    if (ack_launch < 0.0 || ack_launch > bound) begin
      if (ack_launch < 0.0)
        outcome = "not sent within 1 us";
      else
        outcome = $sformatf("sent %0.1f ns after the replay of 101, over the %0.1f ns allowed",
                            ack_launch - copy_start[101], bound - copy_start[101]);
      fail($sformatf("Re-NAK: with RENAK_TIMEOUT %0d the due ack of 227 was %s, %0d NAKs of 228 meanwhile: a due ack must be sent within a bounded time while NAKs keep coming due",
                     timeout, outcome, naks_228));
      message_log_on = 0;
      pause_stream(60.0);
      lane_reset(lane_reset_min_ns());
      tx_outstanding_limit = 200;
      return;
    end
    note($sformatf("ack of 227 presented %0.1f ns after the replay of 101, after %0d NAKs of 228", ack_launch - copy_start[101], naks_228));

    // Check that 228 is NAKed again until it arrives and that the link recovers
    wait_released(3000.0);
    message_log_on = 0;
    naks_228 = 0;
    naks_after = 0;
    foreach (message_log_number[m])
      if (message_log_nak[m] && message_log_number[m] == 228) begin
        naks_228++;
        if (message_log_time[m] > ack_launch) naks_after++;
      end
    if (naks_228 < 2 || naks_after == 0)
      fail($sformatf("Re-NAK: 228 was NAKed %0d times, %0d of them after the ack of 227, where every timeout must NAK it again until it arrives",
                     naks_228, naks_after));
    if (rel_next != tx_next || tx_acked != tx_next - 1)
      fail($sformatf("Re-NAK: the link did not recover after the ack of 227 (released %0d, acked up to %0d, %0d sent)",
                     rel_next, tx_acked, tx_next));
    else
      note($sformatf("228 NAKed %0d times, %0d after the ack of 227, and %0d flits released", naks_228, naks_after, tx_next));
    if (tx_timer_fires != fires + 1)
      fail($sformatf("link partner replay timer fired %0d times, expected once", tx_timer_fires - fires));
    tx_outstanding_limit = 200;
  endtask

  // RENAK_TIMEOUT 3 with flits 30 to 37 failed, so eight numbers are missing
  // at once. The link partner answers only the seventh NAK of each, so every
  // round must NAK all eight again, not the three oldest.
  task automatic case_renak_rounds();
    localparam int FIRST = 30;
    localparam int MISSING = 8;
    localparam int IGNORED = 6;
    int count [MISSING];
    int rounds;
    int fires;
    real all_missing;
    real oldest_times [$];
    bit seen [MISSING];
    string skipped;
    note("RENAK_TIMEOUT 3 with flits 30 to 37 failed: every round NAKs all eight again");
    pause_stream(60.0);
    lane_reset(lane_reset_min_ns());
    set_skews(0, 4, 0);
    skp_interval = 64;
    tx_explicit_chance = 1.0;
    set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
    set_renak(3);
    fires = tx_timer_fires;
    for (int k = 0; k < MISSING; k++) begin
      plan_copy(FIRST + k, 0, ERR_UNCORRECTABLE);
      nak_ignore[FIRST + k] = IGNORED;
    end
    start_message_log();
    tx_budget = 60;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    drain(6000.0, "eight missing numbers");
    message_log_on = 0;

    // Count the NAKs of each number. Flit 38 makes 31 to 37 missing at once,
    // so every round from the first NAK of 31 must hold all eight.
    all_missing = -1.0;
    foreach (count[k]) count[k] = 0;
    foreach (message_log_number[m])
      if (message_log_nak[m] && message_log_number[m] >= FIRST && message_log_number[m] < FIRST + MISSING) begin
        count[message_log_number[m] - FIRST]++;
        if (message_log_number[m] == FIRST + 1 && all_missing < 0.0) all_missing = message_log_time[m];
        if (message_log_number[m] == FIRST && count[0] <= IGNORED + 1) oldest_times.push_back(message_log_time[m]);
      end
    foreach (count[k])
      if (count[k] < IGNORED + 1)
        fail($sformatf("Re-NAK: %0d was NAKed %0d times while %0d was NAKed %0d times: every re-NAK round must NAK every missing number again",
                       FIRST + k, count[k], FIRST, count[0]));
    rounds = 0;
    for (int r = 0; r + 1 < oldest_times.size(); r++) begin
      if (all_missing < 0.0 || oldest_times[r] < all_missing) continue;
      foreach (seen[k]) seen[k] = 0;
      foreach (message_log_number[m])
        if (message_log_nak[m] && message_log_time[m] > oldest_times[r] && message_log_time[m] < oldest_times[r + 1] &&
            message_log_number[m] > FIRST && message_log_number[m] < FIRST + MISSING)
          seen[message_log_number[m] - FIRST] = 1;
      skipped = "";
      for (int k = 1; k < MISSING; k++)
        if (!seen[k]) skipped = {skipped, $sformatf(" %0d", FIRST + k)};
      if (skipped != "")
        fail($sformatf("Re-NAK: the round between the NAKs of %0d at %0.1f and %0.1f ns did not NAK%s, where every round must NAK every missing number again",
                       FIRST, oldest_times[r], oldest_times[r + 1], skipped));
      rounds++;
    end
    if (rounds == 0) fail("bench: no re-NAK round with all eight numbers missing was seen");
    note($sformatf("NAKs of 30 to 37: %p, %0d rounds with all eight missing", count, rounds));
    if (tx_timer_fires != fires)
      fail("Re-NAK: the link partner's replay timer fired, so a missing number was not NAKed again");
    set_renak('hFFFF);
  endtask

  task automatic test_replay();
    real interval;
    bit [15:0] value;
    int first;
    set_skews(0, 4, 0);
    skp_interval = 64;
    tx_explicit_chance = 0.3;
    latency_enforce = 0;
    set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
    tx_budget = 10;
    start_link();
    set_renak(25);

    // Re-NAK after a lost NAK, then after a corrupted replay
    note("re-NAK with RENAK_TIMEOUT 25, corrupted replay");
    tx_explicit_chance = 1.0;
    first = 30;
    plan_copy(first, 0, ERR_UNCORRECTABLE);
    plan_copy(first, 1, ERR_UNCORRECTABLE);
    nak_ignore[first] = 1;
    watch_number = first;
    watch_times.delete();
    send_flits(60);
    drain(4000.0, "re-NAK 25");
    if (watch_times.size() < 3) begin
      fail($sformatf("flit %0d was NAKed %0d times, expected at least 3", first, watch_times.size()));
    end else begin
      interval = watch_times[1] - watch_times[0];
      note($sformatf("re-NAK interval %0.1f ns with RENAK_TIMEOUT 25", interval));
      if (interval < 92.0 || interval > 108.0)
        fail($sformatf("re-NAK interval %0.1f ns, expected 100 ns for RENAK_TIMEOUT 25", interval));
    end

    // Written during traffic, then measured again
    note("RENAK_TIMEOUT 60 written during traffic");
    tx_budget += 200;
    tx_enable = 1;
    repeat (10) @(negedge clk_ring);
    set_renak(60);
    while (tx_budget > 0) @(negedge clk_lane);
    first = tx_next + 20;
    plan_copy(first, 0, ERR_UNCORRECTABLE);
    nak_ignore[first] = 1;
    watch_number = first;
    watch_times.delete();
    send_flits(90);
    drain(4000.0, "re-NAK 60");
    if (watch_times.size() < 2) begin
      fail($sformatf("flit %0d was NAKed %0d times, expected 2", first, watch_times.size()));
    end else begin
      interval = watch_times[1] - watch_times[0];
      note($sformatf("re-NAK interval %0.1f ns with RENAK_TIMEOUT 60", interval));
      if (interval < 232.0 || interval > 248.0)
        fail($sformatf("re-NAK interval %0.1f ns, expected 240 ns for RENAK_TIMEOUT 60", interval));
    end
    watch_number = -1;
    tx_explicit_chance = 0.3;

    // Go-back replay over held flits
    note("go-back replay over held flits");
    first = tx_next + 10;
    plan_copy(first, 0, ERR_UNCORRECTABLE);
    go_back_for[first] = 1;
    send_flits(50);
    drain(4000.0, "go-back replay");
    if (go_back_count == 0) fail("bench: no go-back replay happened");
    if (exp_dup == 0) fail("bench: the go-back replay produced no duplicate");
    expect_no_timer();
    check_counters("replay before the cap", 1);

    // Hold buffer at its cap with a delayed replay
    note("hold buffer at its cap, replay delayed by 900 ns");
    set_renak(40);
    tx_outstanding_limit = 220;
    first = tx_next + 5;
    plan_copy(first, 0, ERR_UNCORRECTABLE);
    nak_delay_for[first] = 900.0;
    tx_budget += 400;
    tx_enable = 1;
    #(700.0);
    expect_register(8, 'h05, 'h00FF, LIMIT - 1, "OCCUPANCY at the cap");
    while (tx_budget > 0) @(negedge clk_lane);

    send_clean_tail(20);
    drain(8000.0, "cap");
    ring_read(8, 'h15, value);
    if (value == 0) fail("CAP_DISCARDS is 0 after the hold buffer reached its cap");
    note($sformatf("CAP_DISCARDS %0d", value));
    expect_no_timer();
    check_counters("replay", 1);

    case_cap_fallback();
    case_renak_ack_turn(0);
    case_renak_ack_turn(1);
    case_renak_rounds();
  endtask

  // Read the flit failure counters and every lane's FIFO_OVERFLOWS
  task automatic read_failure_counts(output bit [15:0] counts [11]);
    ring_read(8, 'h12, counts[0]);
    ring_read(8, 'h13, counts[1]);
    ring_read(8, 'h18, counts[2]);
    for (int lane = 0; lane < 8; lane++) ring_read(lane, 'h05, counts[3 + lane]);
  endtask

  // Overflow lanes 0 to 6 and flush them at the next SKP, then run clean
  // traffic through many SKPs and an idle gap in which every FIFO runs empty.
  // Lane 0 is the latest lane after the flush, so its FIFO holds the fewest entries.
  task automatic case_flush_recovery();
    bit [15:0] counts_before [11];
    bit [15:0] counts_after [11];
    string names [11] = '{"FEC_FAILS", "CRC_FAILS", "FRAMING_ERRORS", "FIFO_OVERFLOWS of lane 0",
                          "FIFO_OVERFLOWS of lane 1", "FIFO_OVERFLOWS of lane 2", "FIFO_OVERFLOWS of lane 3",
                          "FIFO_OVERFLOWS of lane 4", "FIFO_OVERFLOWS of lane 5", "FIFO_OVERFLOWS of lane 6",
                          "FIFO_OVERFLOWS of lane 7"};
    int naks_before;
    int sent_before;

    // Re-NAK every 64 clk_dec cycles, so that flits lost in the overflow are
    // replayed soon after the flush and not by the link partner's timer
    note("FIFO flush: lanes 0 to 6 overflow with lane 7 26 ns late");
    pause_stream(60.0);
    set_renak('h0040);
    tx_outstanding_limit = 128;
    ring_write(8, 'h02, 16'h0090);
    for (int lane = 0; lane < 8; lane++) lane_skew[lane] = 0;
    lane_skew[7] = 26;
    max_skew = 26;
    unknown_phase = 1;
    send_flits(40);

    // Hold replays back until the flush, since each one would start with a SKP
    pause_stream(300.0);
    for (int lane = 0; lane < 7; lane++)
      expect_register(lane, 'h01, 'h0003, 3, "LANE_STATUS before the flush");

    // Flush at the first SKP after the pause, with lane 0 now the latest
    note("FIFO flush at the next SKP, lane 0 latest by 6 ns, clean traffic with a SKP every 8 flits");
    ring_write(8, 'h02, 16'h000A);
    for (int lane = 1; lane < 7; lane++) lane_skew[lane] = rand_range(0, 5);
    lane_skew[0] = 6;
    lane_skew[7] = 0;
    max_skew = 6;
    unknown_phase = 0;
    skp_interval = 8;
    tx_explicit_chance = 1.0;
    set_weights(1, 0, 0, 0, 0, 0, 0, 0, 0);

    // Settle and take the counts while the stream runs, so that no FIFO runs empty first
    sent_before = tx_next;
    tx_budget += 2000;
    tx_enable = 1;
    while ((tx_next - sent_before < 150 || tx_acked < sent_before || replay_queue.size() > 0) &&
           tx_next - sent_before < 1500)
      @(negedge clk_lane);
    if (tx_acked < sent_before)
      fail($sformatf("flits lost in the overflow were not acked after the flush (acked up to %0d of %0d)",
                     tx_acked, sent_before - 1));
    note("failure counts and NAKs from here on must not change");
    naks_before = naks_taken;
    read_failure_counts(counts_before);
    if (tx_budget == 0) fail("bench: the stream stopped while the failure counts were read");
    tx_budget = 0;
    drain(3000.0, "clean traffic after the flush");

    // Idle until every FIFO is empty, then resume at a SKP
    note("idle gap of 200 ns after the flush, then traffic again");
    pause_stream(200.0);
    send_flits(100);
    drain(3000.0, "traffic after the idle gap");
    repeat (40) @(negedge clk_ring);
    read_failure_counts(counts_after);
    foreach (names[k])
      if (counts_after[k] != counts_before[k])
        fail($sformatf("%s went from %0d to %0d in clean traffic after a FIFO flush", names[k], counts_before[k], counts_after[k]));
    if (naks_taken != naks_before)
      fail($sformatf("%0d NAKs in clean traffic after a FIFO flush", naks_taken - naks_before));
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane, 'h01, 'h0003, 1, "LANE_STATUS after clean traffic that followed a FIFO flush");
    skp_interval = 64;
    tx_outstanding_limit = 200;
    set_renak('hFFFF);
  endtask

  // Wait until every flit sent has been acked and released, or the deadline
  task automatic wait_released(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!(tx_budget == 0 && tx_acked == tx_next - 1 && rel_next == tx_next &&
             replay_queue.size() == 0 && !pending_valid) && $realtime < deadline)
      @(negedge clk_lane);
  endtask

  // Lose one SKP on one lane at zero skew with DESKEW_TIMEOUT 10. The other
  // lanes wait for the forced start while that lane streams on, and the next
  // good SKP must realign all eight without an overflow.
  task automatic case_deskew_after_lost_skp();
    int lanes [3] = '{0, 5, 7};
    int words [3] = '{3, 0, 2};
    int bytes [3] = '{7, 0, 4};
    int lane;
    int fires;
    bit [15:0] value;
    bit [15:0] status;
    string overflows;
    note("one SKP lost on one lane at zero skew, DESKEW_TIMEOUT 10");
    foreach (lanes[k]) begin
      lane = lanes[k];
      note($sformatf("SKP, flits 0 to 9, SKP with byte %0d of word %0d corrupted on lane %0d, flits 10 to 15, good SKP, flits 16 to 39",
                     bytes[k], words[k], lane));
      pause_stream(60.0);
      lane_reset(lane_reset_min_ns());
      set_skews(0, 0, 0);
      latency_enforce = 0;
      set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
      tx_explicit_chance = 0.0;
      command_override[0] = 0;
      command_override[16] = 16;
      nak_delay_for[10] = 100.0;
      fires = tx_timer_fires;
      start_message_log();

      // Send a SKP and flits 0 to 9
      skp_interval = 10;
      tx_budget = 10;
      start_link();
      while (tx_budget > 0) @(negedge clk_lane);

      // Send a corrupted SKP and flits 10 to 15
      skp_corrupt_lanes = 8'(1 << lane);
      skp_corrupt_word = words[k];
      skp_corrupt_byte = bytes[k];
      skp_interval = 6;
      unknown_phase = 1;
      tx_budget = 6;
      while (tx_budget > 0) @(negedge clk_lane);

      // Send a good SKP and 24 flits at full rate, with the replays among them
      unknown_phase = 0;
      tx_budget = 24;
      while (tx_next <= 16) @(negedge clk_lane);
      skp_interval = 200;
      while (tx_budget > 0) @(negedge clk_lane);
      wait_released(1500.0);
      message_log_on = 0;
      if (rel_next != tx_next || tx_acked != tx_next - 1)
        fail($sformatf("Deskew: lane %0d lost one SKP, and the flits after the next good SKP were not all decided and released within 1.5 us (released %0d, acked up to %0d, %0d sent)",
                       lane, rel_next, tx_acked, tx_next));
      else
        note($sformatf("lane %0d: %0d flits released and acked", lane, tx_next));
      foreach (message_log_number[m])
        if (message_log_nak[m] && message_log_number[m] >= 16)
          fail($sformatf("Deskew: flit %0d, sent after the good SKP that follows the SKP lost on lane %0d, was NAKed",
                         message_log_number[m], lane));
      if (tx_timer_fires != fires)
        fail("Deskew: the link partner's replay timer fired after a lost SKP");

      // Check one forced start, no overflow and every lane aligned
      want(8, 'h17, 'hFFFF, 1, "Deskew: DESKEW_TIMEOUTS after one SKP lost on one lane");
      want(8, 'h04, 'h00FF, 1 << lane, "Deskew: DESKEW_MISSING after one SKP lost on one lane");
      want(lane, 'h04, 'hFFFF, 1, "Deskew: OS_DROPPED of the lane whose SKP was corrupted");
      run_checks();
      overflows = "";
      for (int other = 0; other < 8; other++) begin
        ring_read(other, 'h05, value);
        ring_read(other, 'h01, status);
        if (value != 0 || status[1:0] != 2'b01)
          overflows = {overflows, $sformatf(" lane %0d FIFO_OVERFLOWS %0d LANE_STATUS %0d,", other, value, status[1:0])};
      end
      if (overflows != "")
        fail($sformatf("Deskew: a forced start at zero skew overflowed FIFOs (%s), where every lane must be aligned with no overflow after the next good SKP",
                       overflows.substr(1, overflows.len() - 2)));
    end
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    tx_explicit_chance = 0.3;
    skp_interval = 64;
  endtask

  // Lose one SKP on one lane, then realign all eight at the next good SKP.
  // The flit counts before and between the two SKPs place the markers in the
  // FIFO, and the timeout and skews set how far each stalled reader must move
  // to reach its marker. Words dropped on a lane before or after the lost SKP
  // move that lane's later markers by a pair when two or three are dropped.
  task automatic lost_skp_trial(input int lane, input int flits_before, input int flits_between, input int timeout,
                                input int skews [8], input int drops_before [8], input int drops_between [8]);
    int first_after;
    int fires;
    bit [15:0] value;
    string overflows;
    first_after = flits_before + flits_between;
    pause_stream(60.0);
    lane_reset(lane_reset_min_ns());
    lane_skew = skews;
    max_skew = 0;
    foreach (skews[other])
      if (skews[other] > max_skew) max_skew = skews[other];
    latency_enforce = 0;
    set_weights(1, 0, 0, 0, 0, 0, 0, 0, 0);
    tx_explicit_chance = 0.0;
    command_override[0] = 0;
    command_override[first_after] = first_after;
    nak_delay_for[flits_before] = 100.0;
    fires = tx_timer_fires;

    // Set the timeout before the first SKP
    ring_write(8, 'h02, 16'(timeout));
    start_message_log();

    // Send a SKP and the flits before the lost SKP, dropping words in the second of them
    skp_interval = 200;
    drop_pending = drops_before;
    foreach (drops_before[other])
      if (drops_before[other] != 0) unknown_phase = 1;
    tx_budget = flits_before;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);

    // Send the SKP that the lane loses and the flits after it
    drop_pending = drops_between;
    skp_corrupt_lanes = 8'(1 << lane);
    skp_corrupt_word = (lane + flits_before) % 4;
    skp_corrupt_byte = (3 * lane + flits_between) % 8;
    need_skp = 1;
    unknown_phase = 1;
    tx_budget = flits_between;
    while (tx_budget > 0) @(negedge clk_lane);

    // Send a good SKP and 16 flits at full rate
    unknown_phase = 0;
    need_skp = 1;
    tx_budget = 16;
    while (tx_budget > 0) @(negedge clk_lane);
    wait_released(1500.0);
    message_log_on = 0;
    if (rel_next != tx_next || tx_acked != tx_next - 1)
      fail($sformatf("Deskew: lane %0d lost the SKP after %0d flits, the good SKP followed %0d flits later with DESKEW_TIMEOUT %0d, and the flits after it were not all released and acked within 1.5 us (released %0d, acked up to %0d, %0d sent)",
                     lane, flits_before, flits_between, timeout, rel_next, tx_acked, tx_next));
    foreach (message_log_number[m])
      if (message_log_nak[m] && message_log_number[m] >= first_after)
        fail($sformatf("Deskew: flit %0d, sent after the good SKP, was NAKed (lane %0d lost the SKP after %0d flits, good SKP %0d flits later, DESKEW_TIMEOUT %0d)",
                       message_log_number[m], lane, flits_before, flits_between, timeout));
    if (tx_timer_fires != fires)
      fail("Deskew: the link partner's replay timer fired after a lost SKP");

    // Check one forced start and no overflow
    want(8, 'h17, 'hFFFF, 1, "Deskew: DESKEW_TIMEOUTS after one SKP lost on one lane");
    want(8, 'h04, 'h00FF, 1 << lane, "Deskew: DESKEW_MISSING after one SKP lost on one lane");
    run_checks();
    overflows = "";
    for (int other = 0; other < 8; other++) begin
      ring_read(other, 'h05, value);
      if (value != 0) overflows = {overflows, $sformatf(" lane %0d %0d,", other, value)};
    end
    if (overflows != "")
      fail($sformatf("Deskew: FIFO_OVERFLOWS after a lost SKP with skew within the limit (%s)",
                     overflows.substr(1, overflows.len() - 2)));
  endtask

  // Repeat the lost-SKP realignment over every marker position in the FIFO,
  // with stalled readers that lie on either side of the FIFO's end from their marker
  task automatic case_deskew_realign_positions();
    int skews [8];
    int lane;
    int flits_before;
    int flits_between;
    int timeout;
    int no_drops [8] = '{default: 0};
    int drops_before [8];
    int drops_between [8];
    note("lost SKP at every marker position of the deskew FIFO, DESKEW_TIMEOUT 9 to 17");
    for (int trial = 0; trial < 27; trial++) begin
      lane = (3 * trial + 1) % 8;
      flits_before = 2 + trial % 6;
      flits_between = 4 + (trial / 6 + trial) % 6;
      timeout = 9 + (trial * 5) % 7;

      // Give the other lanes up to 4 ns of skew in half of the trials, with the lost lane latest
      foreach (skews[other]) skews[other] = trial % 2 ? rand_range(0, 4) : 0;
      skews[lane] = trial % 2 ? 4 : 0;

      // Stall the other lanes longest in the last trials, so that their readers lie farthest from the next marker
      if (trial >= 24) begin
        flits_between = 6;
        flits_before = trial == 26 ? 7 : trial - 22;
        timeout = 17;
        foreach (skews[other]) skews[other] = 0;
      end
      note($sformatf("trial %0d: lane %0d loses the SKP after %0d flits, good SKP %0d flits later, DESKEW_TIMEOUT %0d, skews %p",
                     trial, lane, flits_before, flits_between, timeout, skews));
      lost_skp_trial(lane, flits_before, flits_between, timeout, skews, no_drops, no_drops);
    end

    // Repeat with short timeouts, so that the held lanes' readers stop one to
    // three pairs short of the next marker, on both sides of the FIFO's end
    note("lost SKP with DESKEW_TIMEOUT 4 to 8 at every marker position");
    foreach (skews[other]) skews[other] = 0;
    for (int trial = 0; trial < 30; trial++) begin
      lane = (5 * trial + 2) % 8;
      flits_before = 2 + trial % 6;
      flits_between = 4 + (trial / 6) % 5;
      timeout = 4 + trial % 5;
      note($sformatf("short trial %0d: lane %0d loses the SKP after %0d flits, good SKP %0d flits later, DESKEW_TIMEOUT %0d",
                     trial, lane, flits_before, flits_between, timeout));
      lost_skp_trial(lane, flits_before, flits_between, timeout, skews, no_drops, no_drops);
    end

    // Repeat with 0 to 3 data words dropped on each lane in the second flit
    // before and after the lost SKP. Two or three dropped words put a lane's
    // later markers on odd pairs, so the held readers start from odd pairs or
    // stop an odd number of pairs short of the next marker.
    note("lost SKP with words dropped on every lane, markers on odd pairs, DESKEW_TIMEOUT 4 to 17");
    for (int trial = 0; trial < 28; trial++) begin
      lane = (3 * trial + 6) % 8;
      flits_before = 2 + trial % 6;
      flits_between = 4 + (trial / 6 + trial) % 6;
      timeout = 4 + trial % 14;
      for (int other = 0; other < 8; other++) begin
        drops_before[other] = (other + trial) % 4;
        drops_between[other] = (3 * other + trial / 2) % 4;
      end

      // Skew the other lanes by up to 4 ns in odd trials with short timeouts, with the lost lane latest
      foreach (skews[other]) skews[other] = trial % 2 && timeout <= 12 ? rand_range(0, 4) : 0;
      skews[lane] = trial % 2 && timeout <= 12 ? 4 : 0;
      note($sformatf("drop trial %0d: lane %0d loses the SKP after %0d flits, good SKP %0d flits later, DESKEW_TIMEOUT %0d, skews %p, words dropped %p and %p",
                     trial, lane, flits_before, flits_between, timeout, skews, drops_before, drops_between));
      lost_skp_trial(lane, flits_before, flits_between, timeout, skews, drops_before, drops_between);
    end
    ring_write(8, 'h02, DESKEW_TIMEOUT_RESET);
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    tx_explicit_chance = 0.3;
    skp_interval = 64;
  endtask

  // DESKEW_TIMEOUT 40 with SKPs 12 clk_lane cycles apart, the closest spacing
  // allowed. A lane that misses one SKP reports the next one while the round
  // of the missed one is still open. The link must not stall.
  task automatic case_deskew_timeout_past_next_skp();
    int lanes [2] = '{2, 6};
    int lane;
    int fires;
    int clean_from;
    note("DESKEW_TIMEOUT 40 with SKPs 12 clk_lane cycles apart, one SKP lost on one lane");
    foreach (lanes[k]) begin
      lane = lanes[k];
      note($sformatf("SKP every 2 flits, the eleventh SKP corrupted on lane %0d", lane));
      pause_stream(60.0);
      lane_reset(lane_reset_min_ns());
      set_skews(0, 0, 0);
      latency_enforce = 0;
      set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
      tx_explicit_chance = 1.0;
      skp_interval = 2;
      fires = tx_timer_fires;
      ring_write(8, 'h02, 16'd40);
      expect_register(8, 'h02, 'h00FF, 40, "DESKEW_TIMEOUT");
      tx_budget = 20;
      start_link();
      while (tx_budget > 0) @(negedge clk_lane);

      // Lose one SKP, and treat the flits of the next eight SKP intervals as unknown
      skp_corrupt_lanes = 8'(1 << lane);
      skp_corrupt_word = k;
      skp_corrupt_byte = 2 + 3 * k;
      unknown_phase = 1;
      tx_budget = 16;
      while (tx_budget > 0) @(negedge clk_lane);
      unknown_phase = 0;
      tx_budget = 40;
      while (tx_budget > 0) @(negedge clk_lane);
      wait_released(3000.0);
      if (rel_next != tx_next || tx_acked != tx_next - 1) begin
        fail($sformatf("Deskew: the link stalled after lane %0d lost one SKP with DESKEW_TIMEOUT 40 and SKPs 12 clk_lane cycles apart (released %0d, acked up to %0d, %0d sent)",
                       lane, rel_next, tx_acked, tx_next));
        continue;
      end
      note($sformatf("lane %0d: %0d flits released and acked", lane, tx_next));

      // Check that the realigned lanes pass every flit
      clean_from = tx_next;
      start_message_log();
      send_flits(20);
      wait_released(1500.0);
      message_log_on = 0;
      if (rel_next != tx_next)
        fail($sformatf("Deskew: flits sent after the lanes realigned were not released (released %0d of %0d)",
                       rel_next, tx_next));
      foreach (message_log_number[m])
        if (message_log_nak[m] && message_log_number[m] >= clean_from)
          fail($sformatf("Deskew: flit %0d failed although every lane had seen several good SKPs since lane %0d lost one",
                         message_log_number[m], lane));
      if (tx_timer_fires != fires)
        fail("Deskew: the link partner's replay timer fired after a lost SKP");
    end
    ring_write(8, 'h02, DESKEW_TIMEOUT_RESET);
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    tx_explicit_chance = 0.3;
    skp_interval = 64;
  endtask

  // Lose a SKP on a lane that leads the others by more than 2 ns, with
  // DESKEW_TIMEOUT 10 and SKPs 12 clk_lane cycles apart. That lane reports the
  // next SKP while the round of the lost one is still open, and the next good
  // SKP must still realign it with the others. In the last trial flits 2 to 15
  // follow one SKP, so the lanes deliver halves for 56 clk_lane cycles before
  // the lost SKP.
  task automatic case_deskew_leading_lane_lost_skp();
    int lanes [4] = '{3, 3, 6, 3};
    int leads [4] = '{4, 8, 4, 4};
    int stretches [4] = '{0, 0, 0, 12};
    int saved_skews [8];
    int saved_max_skew;
    int lane;
    int failing;
    int first_good;
    string stretch;
    int fires;
    bit [15:0] failures;
    saved_skews = lane_skew;
    saved_max_skew = max_skew;
    note("SKP lost on the leading lane, DESKEW_TIMEOUT 10, SKPs 12 clk_lane cycles apart");
    foreach (lanes[k]) begin
      lane = lanes[k];
      failing = 3 + stretches[k];
      first_good = failing + 3;
      stretch = stretches[k] > 0 ? $sformatf(" and no SKP from flit 2 to flit %0d", failing) : "";
      note($sformatf("lane %0d leads by %0d ns: flits 0 to %0d with flit %0d failing%s, SKP corrupted on lane %0d, flits %0d and %0d, four SKPs with flits %0d to %0d, SKP, flits %0d to %0d",
                     lane, leads[k], failing, failing, stretch, lane,
                     failing + 1, failing + 2, first_good, first_good + 7, first_good + 8, first_good + 27));
      pause_stream(60.0);
      lane_reset(lane_reset_min_ns());
      foreach (lane_skew[other]) lane_skew[other] = leads[k];
      lane_skew[lane] = 0;
      max_skew = leads[k];
      latency_enforce = 0;
      set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
      tx_explicit_chance = 0.0;
      command_override[0] = 0;
      command_override[first_good] = first_good;
      plan_copy(failing, 0, ERR_UNCORRECTABLE);

      // Hold the replay of the failing flit until after the fifth good SKP,
      // so that every SKP before it is followed by exactly two new flits
      nak_delay_for[failing] = 40.0;
      fires = tx_timer_fires;
      start_message_log();

      // Send flits 0 to 3 in pairs after SKPs
      skp_interval = 2;
      tx_budget = 4;
      start_link();
      while (tx_budget > 0) @(negedge clk_lane);

      // Send the flits without a SKP
      if (stretches[k] > 0) begin
        skp_interval = 200;
        tx_budget = stretches[k];
        while (tx_budget > 0) @(negedge clk_lane);
        skp_interval = 2;
      end

      // Lose the next SKP on the leading lane
      skp_corrupt_lanes = 8'(1 << lane);
      skp_corrupt_word = k;
      skp_corrupt_byte = (1 + 3 * k) % 8;
      unknown_phase = 1;
      tx_budget = 2;
      while (tx_budget > 0) @(negedge clk_lane);

      // Send four good SKPs with two flits each, then a SKP and 20 flits
      unknown_phase = 0;
      tx_budget = 28;
      while (tx_next <= first_good + 8) @(negedge clk_lane);
      skp_interval = 200;
      while (tx_budget > 0) @(negedge clk_lane);
      wait_released(1000.0);
      message_log_on = 0;

      // Check the flits after the first good SKP
      if (rel_next != tx_next || tx_acked != tx_next - 1) begin
        ring_read(8, 'h12, failures);
        fail($sformatf("Deskew: lane %0d lost a SKP while leading the others by %0d ns%s, and the flits from %0d on, after the next good SKP, were not all released and acked within 1 us (released %0d, acked up to %0d, %0d sent, FEC_FAILS %0d)",
                       lane, leads[k], stretch, first_good, rel_next, tx_acked, tx_next, failures));
      end else begin
        note($sformatf("lane %0d: %0d flits released and acked", lane, tx_next));
      end
      foreach (message_log_number[m])
        if (message_log_nak[m] && message_log_number[m] >= first_good)
          fail($sformatf("Deskew: flit %0d, sent after the good SKP that follows the SKP lost on leading lane %0d, was NAKed",
                         message_log_number[m], lane));
      if (tx_timer_fires != fires)
        fail("Deskew: the link partner's replay timer fired after a SKP lost on the leading lane");
      want(8, 'h17, 'hFFFF, 1, "Deskew: DESKEW_TIMEOUTS after a SKP lost on the leading lane");
      want(8, 'h04, 'h00FF, 1 << lane, "Deskew: DESKEW_MISSING after a SKP lost on the leading lane");
      run_checks();
    end
    lane_skew = saved_skews;
    max_skew = saved_max_skew;
    skp_corrupt_lanes = 0;
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    tx_explicit_chance = 0.3;
    skp_interval = 64;
  endtask

  // Lose a SKP on lane 3 with a long DESKEW_TIMEOUT, so that the other seven
  // lanes overflow while held at their marker and are emptied at the next SKP.
  // That SKP ends their round, and they must start together with lane 3 at
  // its marker and not at the start of the round that ended.
  task automatic case_deskew_overflow_before_next_skp();
    int timeouts [3] = '{255, 255, 40};
    int lane_3_lag [3] = '{0, 4, 0};
    int spacing [3] = '{20, 20, 8};
    int saved_skews [8];
    int saved_max_skew;
    int first_after;
    int fires;
    bit [15:0] failures;
    bit [15:0] value;
    string overflows;
    saved_skews = lane_skew;
    saved_max_skew = max_skew;
    note("SKP lost on lane 3 while the other lanes overflow at their marker");
    foreach (timeouts[k]) begin
      first_after = 4 + spacing[k];
      note($sformatf("DESKEW_TIMEOUT %0d, lane 3 %0d ns late: flits 0 to 3 with flit 3 failing, SKP corrupted on lane 3, flits 4 to %0d, good SKP %0d clk_lane cycles after it, flits %0d to %0d",
                     timeouts[k], lane_3_lag[k], first_after - 1, 4 + 4 * spacing[k], first_after, first_after + 23));
      pause_stream(60.0);
      lane_reset(lane_reset_min_ns());
      foreach (lane_skew[other]) lane_skew[other] = 0;
      lane_skew[3] = lane_3_lag[k];
      max_skew = lane_3_lag[k];
      latency_enforce = 0;
      set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
      tx_explicit_chance = 0.0;
      command_override[0] = 0;
      command_override[first_after] = first_after;
      plan_copy(3, 0, ERR_UNCORRECTABLE);

      // Hold the replay of flit 3 until after the good SKP, which must follow
      // exactly spacing[k] flits
      nak_delay_for[3] = 4.0 * real'(spacing[k]) + 40.0;
      fires = tx_timer_fires;
      ring_write(8, 'h02, 16'(timeouts[k]));
      expect_register(8, 'h02, 'h00FF, timeouts[k], "DESKEW_TIMEOUT");
      start_message_log();

      // Send a SKP and flits 0 to 3
      skp_interval = 200;
      tx_budget = 4;
      start_link();
      while (tx_budget > 0) @(negedge clk_lane);

      // Lose the next SKP on lane 3 and hold the others at their marker
      skp_corrupt_lanes = 8'h08;
      skp_corrupt_word = (2 * k + 1) % 4;
      skp_corrupt_byte = 6 - k;
      need_skp = 1;
      skp_interval = spacing[k];
      unknown_phase = 1;
      tx_budget = spacing[k];
      while (tx_budget > 0) @(negedge clk_lane);

      // Send a good SKP and 24 flits
      unknown_phase = 0;
      tx_budget = 24;
      while (tx_next <= first_after) @(negedge clk_lane);
      skp_interval = 200;
      while (tx_budget > 0) @(negedge clk_lane);
      wait_released(1000.0);
      message_log_on = 0;

      // Check the flits after the good SKP
      if (rel_next != tx_next || tx_acked != tx_next - 1) begin
        ring_read(8, 'h12, failures);
        fail($sformatf("Deskew: lanes emptied at the SKP after their overflow did not start with lane 3 (DESKEW_TIMEOUT %0d, lane 3 %0d ns late), and the flits from %0d on were not all released and acked within 1 us (released %0d, acked up to %0d, %0d sent, FEC_FAILS %0d)",
                       timeouts[k], lane_3_lag[k], first_after, rel_next, tx_acked, tx_next, failures));
      end else begin
        note($sformatf("DESKEW_TIMEOUT %0d: %0d flits released and acked", timeouts[k], tx_next));
      end
      foreach (message_log_number[m])
        if (message_log_nak[m] && message_log_number[m] >= first_after)
          fail($sformatf("Deskew: flit %0d, sent after the SKP that emptied the overflowed FIFOs, was NAKed (DESKEW_TIMEOUT %0d)",
                         message_log_number[m], timeouts[k]));
      if (tx_timer_fires != fires)
        fail("Deskew: the link partner's replay timer fired after an overflow at a lost SKP");

      // Check one forced start and an overflow on every lane but lane 3
      want(8, 'h17, 'hFFFF, 1, "Deskew: DESKEW_TIMEOUTS after lane 3 lost a SKP and the others overflowed");
      want(8, 'h04, 'h00FF, 'h08, "Deskew: DESKEW_MISSING after lane 3 lost a SKP and the others overflowed");
      run_checks();
      overflows = "";
      for (int other = 0; other < 8; other++) begin
        ring_read(other, 'h05, value);
        if ((other == 3) != (value == 0))
          overflows = {overflows, $sformatf(" lane %0d %0d,", other, value)};
      end
      if (overflows != "")
        fail($sformatf("Deskew: FIFO_OVERFLOWS after lane 3 lost a SKP (%s), expected a count on every lane but lane 3",
                       overflows.substr(1, overflows.len() - 2)));
    end
    lane_skew = saved_skews;
    max_skew = saved_max_skew;
    ring_write(8, 'h02, DESKEW_TIMEOUT_RESET);
    skp_corrupt_lanes = 0;
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    tx_explicit_chance = 0.3;
    skp_interval = 64;
  endtask

  // Confirm at the pins that the lost SKP falls where the trial means it to
  // The skew stays fixed from the reset on, so the n-th ordered set of every
  // lane is the same set of the stream.
  function automatic void check_lost_skp_shape(int leader, int trailer, bit after_pause, string label);
    int rounds;
    int lost;
    int losses;
    int pause;
    bit shape;
    string where;
    rounds = rule_log[leader].size();
    foreach (rule_log[lane])
      if (rule_log[lane].size() != rounds) begin
        fail($sformatf("bench: %s: lane %0d took %0d ordered sets after the reset and lane %0d took %0d",
                       label, lane, rule_log[lane].size(), leader, rounds));
        return;
      end

    // Find the leading lane's lost SKP
    lost = -1;
    losses = 0;
    for (int r = 0; r < rounds; r++)
      if (rule_log[leader][r].kind == OS_SKP_CORRUPTED) begin
        lost = r;
        losses++;
      end
    if (losses != 1 || lost < 3 || rounds - lost < 6) begin
      fail($sformatf("bench: %s: lane %0d lost %0d SKPs at the pins, the last at ordered set %0d of %0d",
                     label, leader, losses, lost, rounds));
      return;
    end

    // Check the rounds before it and after it
    shape = 1;
    pause = rule_log[leader][lost].idle_before;
    foreach (rule_log[lane]) begin
      if (lane != leader && rule_log[lane][lost].kind != OS_SKP) shape = 0;
      for (int r = lost + 1; r < rounds; r++)
        if (rule_log[lane][r].kind != OS_SKP) shape = 0;
      if (after_pause) begin
        if (rule_log[lane][lost - 1].kind != OS_OTHER || rule_log[lane][lost - 2].kind != OS_SKP) shape = 0;
        if (rule_log[lane][lost].idle_before < pause) pause = rule_log[lane][lost].idle_before;
      end else begin
        for (int r = lost - 2; r < lost; r++)
          if (rule_log[lane][r].kind != (lane == trailer ? OS_SKP_CORRUPTED : OS_SKP)) shape = 0;
        if (rule_log[lane][lost - 3].kind != OS_SKP) shape = 0;
        for (int r = lost - 2; r <= lost; r++)
          if (rule_log[lane][r].idle_before != 0) shape = 0;
      end
    end
    if (after_pause && (pause < 60 || rule_reset_cycle >= rule_log[leader][lost - 1].start)) shape = 0;
    where = after_pause
      ? $sformatf("a complete round, another ordered set and %0d idle words on every lane, then the SKP lost on lane %0d alone", pause, leader)
      : $sformatf("a complete round, two SKPs lost on lane %0d alone, then one lost on lane %0d alone, with no idle word between", trailer, leader);
    if (!shape)
      fail($sformatf("bench: %s: the ordered sets at the pins do not give %s, followed by good SKPs", label, where));
    else
      note($sformatf("pins: %s, then %0d good SKPs; %0d SKPs met the PIPE word rules", where, rounds - lost - 1, rule_skps));
  endfunction

  // Lose a SKP on the leading lane. With after_pause the link leaves L0 for
  // 60 idle cycles before the lost SKP. Otherwise two SKPs lost on a trailing
  // lane come first, so that the lost SKP falls in the third incomplete round
  // in a row. The flit after the complete rounds carries its number and the
  // next fails its CRC, so that the receiver's next number is unknown until
  // the first good SKP.
  task automatic leading_lost_skp_trial(input int skews [8], input int timeout, input int pair_flits,
                                        input bit after_pause, input int trailer);
    int leader;
    int spacing;
    int failing;
    int first_good;
    int fires;
    int idle_before;
    string skew_text;
    string label;
    string loss;
    bit [15:0] failures;

    // Find the leading lane
    leader = 0;
    skew_text = "";
    foreach (skews[lane]) begin
      if (skews[lane] < skews[leader]) leader = lane;
      skew_text = {skew_text, $sformatf(" %0d", skews[lane])};
    end
    spacing = 4 * (pair_flits + 1);
    failing = 7 + 3 * pair_flits;
    first_good = failing + 1 + (after_pause ? 1 : 3) * pair_flits;
    label = $sformatf("lane %0d leading, skews%0s ns, DESKEW_TIMEOUT %0d, SKPs %0d clk_lane cycles apart",
                      leader, skew_text, timeout, spacing);
    loss = after_pause ? "after a pause" : "in the third incomplete round in a row";
    if (after_pause)
      note($sformatf("%s: rounds complete, ordered set and 60 idle cycles, SKP corrupted on lane %0d, flits from %0d after the next good SKP",
                     label, leader, first_good));
    else
      note($sformatf("%s: rounds complete, two SKPs corrupted on lane %0d, then one on lane %0d, flits from %0d after the next good SKP",
                     label, trailer, leader, first_good));

    start_pipe_rules();
    pause_stream(60.0);
    lane_reset(lane_reset_min_ns());
    lane_skew = skews;
    max_skew = 0;
    foreach (skews[lane])
      if (skews[lane] > max_skew) max_skew = skews[lane];
    latency_enforce = 0;
    set_weights(50, 40, 10, 0, 0, 0, 0, 0, 0);
    tx_explicit_chance = 0.0;
    command_override[0] = 0;
    command_override[failing - 1] = failing - 1;
    command_override[first_good] = first_good;
    plan_copy(failing, 0, ERR_BAD_CRC);

    // Hold the replay of the failing flit until after the fifth good SKP,
    // so that only new flits follow the SKPs before it
    nak_delay_for[failing] = real'(8 * spacing + 80);
    fires = tx_timer_fires;

    // Keep the reset value of DESKEW_TIMEOUT when the trial asks for it
    if (timeout != DESKEW_TIMEOUT_RESET) begin
      ring_write(8, 'h02, 16'(timeout));
      expect_register(8, 'h02, 'h00FF, timeout, "DESKEW_TIMEOUT");
    end
    start_message_log();

    // Send a SKP and six flits, then three SKPs with their flits
    skp_interval = 6;
    tx_budget = 6;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    skp_interval = pair_flits;
    tx_budget = 3 * pair_flits;
    while (tx_budget > 0) @(negedge clk_lane);

    // Send a flit with its number and one with a CRC error
    skp_interval = 200;
    tx_budget = 2;
    while (tx_budget > 0) @(negedge clk_lane);
    skp_interval = pair_flits;
    skp_corrupt_word = (leader + pair_flits) % 4;
    skp_corrupt_byte = (3 * leader + timeout) % 8;
    unknown_phase = 1;

    if (after_pause) begin
      // Leave L0 with another ordered set, then idle every lane for 60 cycles
      os_burst = 1;
      tx_enable = 0;
      while (os_burst > 0) @(negedge clk_lane);
      idle_before = idle_words;
      while (idle_words - idle_before < 60) @(negedge clk_lane);
    end else begin
      // Lose two SKPs on a trailing lane
      for (int loss = 0; loss < 2; loss++) begin
        skp_corrupt_lanes = 8'(1 << trailer);
        tx_budget = pair_flits;
        while (tx_budget > 0) @(negedge clk_lane);
      end
    end

    // Lose the next SKP on the leading lane
    skp_corrupt_lanes = 8'(1 << leader);
    tx_budget = pair_flits;
    tx_enable = 1;
    while (tx_budget > 0) @(negedge clk_lane);

    // Send four good SKPs with their flits, then a SKP and 20 flits
    unknown_phase = 0;
    tx_budget = 4 * pair_flits + 20;
    while (tx_next <= first_good + 4 * pair_flits) @(negedge clk_lane);
    skp_interval = 200;
    while (tx_budget > 0) @(negedge clk_lane);
    wait_released(1000.0);
    message_log_on = 0;

    // Check the flits after the first good SKP
    if (rel_next != tx_next || tx_acked != tx_next - 1) begin
      ring_read(8, 'h12, failures);
      fail($sformatf("Deskew: %s, lane %0d lost a SKP %s, and the flits from %0d on, after the next good SKP, were not all released and acked within 1 us (released %0d, acked up to %0d, %0d sent, FEC_FAILS %0d)",
                     label, leader, loss, first_good, rel_next, tx_acked, tx_next, failures));
    end else begin
      note($sformatf("lane %0d: %0d flits released and acked", leader, tx_next));
    end
    foreach (message_log_number[m])
      if (message_log_nak[m] && message_log_number[m] >= first_good)
        fail($sformatf("Deskew: flit %0d, sent after the good SKP that follows the SKP lost on leading lane %0d, was NAKed (%s)",
                       message_log_number[m], leader, label));
    if (tx_timer_fires != fires)
      fail($sformatf("Deskew: the link partner's replay timer fired after a SKP lost on the leading lane (%s)", label));

    // Check the forced starts and the ordered-set counts
    // A lane that loses its SKP counts as silent in that round, and so does
    // the trailing lane in the two rounds before.
    want(8, 'h17, 'hFFFF, after_pause ? 1 : 3, "Deskew: DESKEW_TIMEOUTS after a SKP lost on the leading lane");
    want(8, 'h04, 'h00FF, 1 << leader, "Deskew: DESKEW_MISSING after a SKP lost on the leading lane");
    for (int lane = 0; lane < 8; lane++) begin
      want(lane, 'h03, 'hFFFF, exp_skp[lane], "SKP ordered set: SKP_COUNT after a SKP lost on the leading lane");
      want(lane, 'h04, 'hFFFF, exp_os[lane], "SKP ordered set: OS_DROPPED after a SKP lost on the leading lane");
    end
    run_checks();
    check_lost_skp_shape(leader, trailer, after_pause, label);
    pipe_rules_on = 0;
  endtask

  // Lose a SKP on the leading lane after the link leaves L0 for 60 idle
  // cycles, with the skew unchanged, so that no round has been complete since
  task automatic case_deskew_lost_skp_after_pause();
    int skews [4][8] = '{'{7, 8, 7, 8, 7, 7, 7, 0}, '{6, 6, 6, 6, 6, 6, 6, 0},
                         '{3, 3, 0, 3, 3, 3, 3, 3}, '{8, 7, 8, 8, 7, 8, 7, 0}};
    int timeouts [4] = '{15, 10, 20, 27};
    int pairs [4] = '{2, 2, 3, 4};
    int saved_skews [8];
    int saved_max_skew;
    saved_skews = lane_skew;
    saved_max_skew = max_skew;
    note("SKP lost on the leading lane after a pause out of L0");
    foreach (timeouts[k])
      leading_lost_skp_trial(skews[k], timeouts[k], pairs[k], 1'b1, 0);
    lane_skew = saved_skews;
    max_skew = saved_max_skew;
    ring_write(8, 'h02, DESKEW_TIMEOUT_RESET);
    skp_corrupt_lanes = 0;
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    tx_explicit_chance = 0.3;
    skp_interval = 64;
  endtask

  // Lose two SKPs on a trailing lane and then one on the leading lane, so
  // that the leading lane's loss falls in the third incomplete round in a row
  task automatic case_deskew_lost_skp_third_round();
    int skews [3][8] = '{'{7, 8, 7, 8, 7, 7, 7, 0}, '{6, 6, 6, 6, 6, 6, 6, 0},
                         '{4, 0, 4, 4, 4, 4, 4, 4}};
    int timeouts [3] = '{15, 10, 20};
    int pairs [3] = '{2, 2, 3};
    int trailers [3] = '{3, 1, 6};
    int saved_skews [8];
    int saved_max_skew;
    saved_skews = lane_skew;
    saved_max_skew = max_skew;
    note("SKP lost on the leading lane in the third incomplete round in a row");
    foreach (timeouts[k])
      leading_lost_skp_trial(skews[k], timeouts[k], pairs[k], 1'b0, trailers[k]);
    lane_skew = saved_skews;
    max_skew = saved_max_skew;
    ring_write(8, 'h02, DESKEW_TIMEOUT_RESET);
    skp_corrupt_lanes = 0;
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    tx_explicit_chance = 0.3;
    skp_interval = 64;
  endtask

  task automatic test_skew();
    bit [15:0] value;
    bit [15:0] overflows [8];
    bit [15:0] timeouts;
    bit [15:0] failures;
    bit [15:0] os_before [8];
    int naks_before;
    skp_interval = 64;
    tx_explicit_chance = 0.3;
    set_weights(60, 30, 10, 0, 0, 0, 0, 0, 0);

    note("skew of 8 ns, lane 7 latest");
    set_skews(0, 8, 1);
    latency_enforce = 1;
    tx_budget = 200;
    start_link();
    set_renak('hFFFF);
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "skew lane 7 latest");

    note("skew of 8 ns, lane 0 latest");
    pause_stream(60.0);
    set_skews(0, 8, 0);
    lane_skew[0] = 8;
    lane_skew[7] = 0;
    send_flits(150);
    drain(3000.0, "skew lane 0 latest");
    print_latency();
    check_counters("skew within the limit", 1);

    // Overflow lanes 0 to 6 with lane 7 late, then lanes 1 to 7 with lane 0 late
    latency_enforce = 0;
    for (int late = 7; late >= 0; late -= 7) begin
      note($sformatf("skew of 26 ns with lane %0d latest and DESKEW_TIMEOUT 144: FIFO overflow", late));
      pause_stream(60.0);
      ring_write(8, 'h02, 16'h0090);
      expect_register(8, 'h02, 'h00FF, 'h90, "DESKEW_TIMEOUT");
      for (int lane = 0; lane < 8; lane++) begin
        lane_skew[lane] = 0;
        ring_read(lane, 'h05, overflows[lane]);
      end
      lane_skew[late] = 26;
      max_skew = 26;
      unknown_phase = 1;
      send_flits(40);
      #(300.0);
      expect_register(8, 'h17, 'hFFFF, 0, "DESKEW_TIMEOUTS (timeout 144)");
      for (int lane = 0; lane < 8; lane++) begin
        if (lane == late) continue;
        ring_read(lane, 'h05, value);
        if (value == overflows[lane])
          fail($sformatf("skew of 26 ns did not overflow the FIFO of lane %0d (lane %0d late)", lane, late));
        expect_register(lane, 'h01, 'h0003, 3, "LANE_STATUS after an overflow");
        note($sformatf("FIFO_OVERFLOWS lane %0d: %0d", lane, value - overflows[lane]));
      end

      // Refill the FIFOs and pause for less time than they take to drain, so that
      // only the flush at the next SKP realigns the lanes
      note("skew restored after a pause of 4 ns in traffic, recovery at the next SKP");
      send_flits(20);
      pause_stream(4.0);
      set_skews(0, 3, 0);
      unknown_phase = 0;
      send_flits(60);
      drain(8000.0, "overflow recovery");
      for (int lane = 0; lane < 8; lane++) expect_register(lane, 'h01, 'h0003, 1, "LANE_STATUS after recovery");
    end

    note("skew of 24 ns with DESKEW_TIMEOUT 16: deskew timeout");
    pause_stream(60.0);
    ring_write(8, 'h02, 16'd16);
    for (int lane = 0; lane < 8; lane++) lane_skew[lane] = 0;
    lane_skew[7] = 24;
    max_skew = 24;
    unknown_phase = 1;
    send_flits(30);
    #(300.0);
    ring_read(8, 'h17, timeouts);
    if (timeouts == 0) fail("skew of 24 ns with DESKEW_TIMEOUT 16 gave no deskew timeout");
    ring_read(8, 'h04, value);
    if (value[7:0] != 8'h80 && value[7:0] != 8'h7F)
      fail($sformatf("DESKEW_MISSING reads 0x%02h after lane 7 came late, expected 0x80", value[7:0]));
    pause_stream(100.0);
    set_skews(0, 8, 1);
    unknown_phase = 0;
    send_flits(60);
    drain(8000.0, "timeout recovery");

    note("corrupted SKP on lane 3");
    pause_stream(60.0);
    set_skews(0, 4, 0);
    ring_read(8, 'h17, timeouts);
    for (int lane = 0; lane < 8; lane++) ring_read(lane, 'h04, os_before[lane]);
    ring_read(8, 'h12, failures);
    naks_before = naks_taken;
    send_flits(20);
    skp_interval = 12;
    skp_corrupt_lanes = 8'h08;
    unknown_phase = 1;
    send_flits(30);
    unknown_phase = 0;
    skp_interval = 64;
    send_flits(40);
    drain(8000.0, "corrupted SKP");
    expect_register(8, 'h17, 'hFFFF, timeouts + 1, "DESKEW_TIMEOUTS after a corrupted SKP");
    expect_register(8, 'h04, 'h00FF, 'h08, "DESKEW_MISSING after a corrupted SKP");
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane, 'h04, 'hFFFF, os_before[lane] + (lane == 3), "OS_DROPPED after a corrupted SKP");
    ring_read(8, 'h12, value);
    ring_read(8, 'h18, timeouts);
    if (value == failures && timeouts == 0 && naks_taken == naks_before)
      fail("no flit failed or was NAKed after lane 3 lost its SKP: the other lanes were held");

    // Cut an ordered set short with flit data on every lane
    note("ordered set cut short by flit data on every lane");
    pause_stream(60.0);
    for (int lane = 0; lane < 8; lane++) ring_read(lane, 'h04, os_before[lane]);
    send_flits(10);
    unknown_phase = 1;
    os_cut = 2;
    os_request = 1;
    send_flits(10);
    unknown_phase = 0;
    if (os_request != 0 || os_cut != 0) fail("bench: the cut ordered set was not sent");
    send_flits(30);
    drain(8000.0, "ordered set cut by data");
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane, 'h04, 'hFFFF, os_before[lane] + 1, "OS_DROPPED after an ordered set cut by data");

    note("final traffic at 8 ns skew");
    pause_stream(60.0);
    set_skews(0, 8, 1);
    send_flits(100);
    drain(4000.0, "skew final");

    case_flush_recovery();
    case_deskew_after_lost_skp();
    case_deskew_realign_positions();
    case_deskew_timeout_past_next_skp();
    case_deskew_leading_lane_lost_skp();
    case_deskew_overflow_before_next_skp();
    case_deskew_lost_skp_after_pause();
    case_deskew_lost_skp_third_round();
  endtask

  // Write a control and hit the write with a reset at a chosen offset
  task automatic reset_during_write(input bit lane_side, input int node, input int address, input int mask,
                                    input bit [15:0] reset_value, input bit [15:0] old_value,
                                    input bit [15:0] new_value, input real offset);
    bit done;
    bit lost;
    bit [15:0] data;
    bit [15:0] value;
    real reset_at;
    real returned_at;
    real served_at;
    real refused_ns;
    string name;
    name = $sformatf("node %0d address 0x%02h", node, address);
    if (!lane_side) begin
      ring_write(node, address, old_value);
      expect_register(node, address, mask, old_value, name);
    end
    @(negedge clk_ring);
    reset_at = $realtime + offset;
    ring_tolerate = 1;
    fork
      begin
        ring_send(1, node, address, new_value);
        ring_collect(1, node, address, done, data, lost);
        returned_at = ring_returned_at;
      end
      begin
        #(offset);
        if (lane_side) lane_reset(lane_reset_min_ns());
        else ring_reset(ring_reset_min_ns());
      end
    join
    repeat (12) @(negedge clk_ring);
    ring_tolerate = 0;
    ring_frames_header.delete();
    ring_frames_data.delete();
    ring_frames_time.delete();
    ring_read(node, address, value);
    value = value & 16'(mask);
    reset_value = reset_value & 16'(mask);
    old_value = old_value & 16'(mask);
    new_value = new_value & 16'(mask);
    // Remove the ring registers between the node and the top from the return time
    served_at = returned_at - real'(8 - node) * ring_period;
    refused_ns = lane_reset_min_ns() + real'(LANE_START_CYCLE) * lane_period +
                 real'(CONTROL_REFUSED_RING_CYCLES) * ring_period;
    if ($test$plusargs("sweep_table"))
      note($sformatf("sweep %s %s offset %0.1f: reset %0.1f ns before the frame returned, done %0d lost %0d, reads 0x%04h",
                     lane_side ? "lane" : "ring", name, offset, served_at - reset_at, done, lost, value));

    // The specification does not say when a write counts as taken, so a write
    // whose frame returns within 30 ns after the reset may go either way.
    if (lane_side) begin
      if (lost)
        fail($sformatf("lane reset at +%0.1f ns: ring frame to %s lost", offset, name));
      else if (!done && value != reset_value)
        fail($sformatf("lane reset at +%0.1f ns: refused write 0x%04h to %s was applied (reads 0x%04h)",
                       offset, new_value, name, value));
      else if (value != reset_value && value != new_value)
        fail($sformatf("lane reset at +%0.1f ns: %s reads 0x%04h", offset, name, value));
      else if (done && reset_at < served_at - 30.0 && value != new_value)
        fail($sformatf("lane reset at +%0.1f ns: write 0x%04h to %s taken before the reset was not applied (reads 0x%04h)",
                       offset, new_value, name, value));
      else if (done && reset_at > served_at + 10.0 * ring_period && value != reset_value)
        fail($sformatf("lane reset at +%0.1f ns: %s 0x%04h survived rst_lane_n", offset, name, value));
      else if (done && served_at - reset_at >= 5.0 * ring_period && served_at - reset_at <= refused_ns)
        fail($sformatf("lane reset at +%0.1f ns: write to %s served %0.1f ns after rst_lane_n fell, inside the refusal",
                       offset, name, served_at - reset_at));
    end else begin
      if (!lost && done && value != new_value)
        fail($sformatf("ring reset at +%0.1f ns: served write 0x%04h to %s was not applied (reads 0x%04h)",
                       offset, new_value, name, value));
      else if (!lost && !done && value != old_value)
        fail($sformatf("ring reset at +%0.1f ns: refused write 0x%04h to %s was applied (reads 0x%04h)",
                       offset, new_value, name, value));
      else if (value != old_value && value != new_value)
        fail($sformatf("ring reset at +%0.1f ns: %s reads 0x%04h, neither old nor written", offset, name, value));
    end

    // Check that the crossing still works
    ring_write(node, address, old_value ^ 16'(mask));
    expect_register(node, address, mask, old_value ^ 16'(mask), name);
  endtask

  // Wait for the clk_lane edge that takes the first PIPE word after rst_lane_n rose at rise_time
  task automatic wait_lane_start(input real rise_time);
    while ($realtime < rise_time + (real'(LANE_START_CYCLE) - 0.5) * lane_period) @(posedge clk_lane);
  endtask

  // Read the first PIPE word on every lane back through SKP_COUNT and the deskew counters
  task automatic check_first_skp(input string label);
    want(8, 'h17, 'hFFFF, 0, $sformatf("DESKEW_TIMEOUTS %s", label));
    want(8, 'h04, 'h00FF, 0, $sformatf("DESKEW_MISSING %s", label));
    for (int lane = 0; lane < 8; lane++) begin
      want(lane, 'h01, 'h0003, 1, $sformatf("LANE_STATUS %s", label));
      want(lane, 'h03, 'hFFFF, exp_skp[lane], $sformatf("SKP_COUNT %s", label));
    end
    if (m_exact) begin
      want(8, 'h10, 'hFFFF, exp_accepted, $sformatf("FLITS_ACCEPTED %s", label));
      want(8, 'h03, 'h0FFF, (m_E & 1023) | (1 << 10), $sformatf("DECISION_STATUS %s", label));
    end
    repeat (20) @(negedge clk_ring);
    run_checks();
  endtask

  // Assert rst_lane_n in each clk_lane cycle of a clk_dec period, with flits
  // being released, and release it in each cycle too. Every lane has zero skew,
  // so every lane's first SKP word is taken in the first cycle allowed.
  task automatic case_reset_phases();
    int length;
    pause_stream(60.0);
    skp_interval = 32;
    tx_explicit_chance = 0.3;
    set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
    set_skews(0, 0, 0);
    latency_enforce = 1;
    for (int fall = 0; fall < 4; fall++)
      for (int extra = 0; extra < 4; extra++) begin
        length = LANE_RESET_MIN_CYCLES + extra;
        note($sformatf("rst_lane_n for %0d cycles from clk_lane cycle %0d of a clk_dec period, acknak_ready %0d",
                       length, fall, 1 - extra % 2));

        // Start traffic and wait for a release in flight
        tx_budget = 1000;
        tx_enable = 1;
        @(negedge clk_flit_out);
        while (!flit_valid) @(negedge clk_flit_out);
        if (extra % 2) ready_mode = 1;
        @(posedge clk_dec_out);
        repeat (fall) @(posedge clk_lane);
        #(0.3 * lane_period);
        lane_reset(real'(length) * lane_period);
        ready_mode = 0;

        // Restart from flit 0 in the first cycle allowed
        tx_budget = 40;
        start_link();
        while (tx_budget > 0) @(negedge clk_lane);
        drain(2000.0, $sformatf("after rst_lane_n from cycle %0d for %0d cycles", fall, length));
        check_first_skp($sformatf("after rst_lane_n from cycle %0d for %0d cycles", fall, length));
      end
  endtask

  // Ring accesses during rst_lane_n, and the first ones allowed after each reset
  task automatic case_first_accesses();
    bit done [2];
    bit lost [2];
    bit [15:0] data [2];
    int lane;
    real rise;

    // Set every control away from its reset value
    note("ring reads and control writes while rst_lane_n is asserted");
    pause_stream(60.0);
    set_renak(16'h1357);
    ring_write(8, 'h02, 16'h0033);
    ring_write(2, 'h02, 16'h0001);
    expect_register(2, 'h02, 'h0001, 1, "LANE_CONTROL before rst_lane_n");

    // Hold rst_lane_n long enough for a few frames to cross the ring
    fork
      lane_reset(150.0 * ring_period);
    join_none
    repeat (20) @(negedge clk_ring);
    expect_register(8, 'h01, 'hFFFF, 'h0100, "RENAK_TIMEOUT during rst_lane_n");
    expect_register(8, 'h02, 'h00FF, 'h0A, "DESKEW_TIMEOUT during rst_lane_n");
    expect_register(2, 'h02, 'h0001, 0, "LANE_CONTROL during rst_lane_n");
    expect_register(2, 'h01, 'h0003, 0, "LANE_STATUS during rst_lane_n");
    // The register table gives DECISION_STATUS a reset value of 0, while the
    // decision state resets with known set, so bit 10 is not checked here
    expect_register(8, 'h03, 'h0BFF, 0, "DECISION_STATUS during rst_lane_n");
    expect_register(8, 'h10, 'hFFFF, 0, "FLITS_ACCEPTED during rst_lane_n");
    ring_access(1, 8, 'h01, 16'h2468, done[0], data[0], lost[0]);
    if (lost[0] || done[0]) fail("RENAK_TIMEOUT write during rst_lane_n did not come back with done clear");
    ring_access(1, 4, 'h02, 16'h0001, done[0], data[0], lost[0]);
    if (lost[0] || done[0]) fail("LANE_CONTROL write during rst_lane_n did not come back with done clear");
    expect_register(8, 'h01, 'hFFFF, 'h0100, "RENAK_TIMEOUT after a refused write");
    expect_register(4, 'h02, 'h0001, 0, "LANE_CONTROL after a refused write");
    wait (rst_lane_n == 1);

    // Write two nodes back to back in the first ring cycle allowed after
    // rst_lane_n at its minimum length. Traffic starts only once the writes
    // are read back, so that the link partner can follow LANE_CONTROL.
    for (int round = 0; round < 2; round++) begin
      lane = round == 0 ? 3 : 6;
      if (round == 0) note("first control writes after rst_lane_n at its minimum length, top first");
      else note("first control writes after rst_lane_n at its minimum length, lane first");
      tx_budget = 1000;
      start_link();
      repeat (100) @(negedge clk_lane);
      #(0.45 * lane_period);
      lane_reset(lane_reset_min_ns());
      rise = $realtime;
      wait_lane_start(rise);
      wait_ring_cycles_after_rise(CONTROL_REFUSED_RING_CYCLES);
      ring_tolerate = 0;
      if (round == 0) begin
        ring_send(1, 8, 'h01, 16'h0ACE);
        ring_send(1, lane, 'h02, 16'h0001);
        ring_collect(1, 8, 'h01, done[0], data[0], lost[0]);
        ring_collect(1, lane, 'h02, done[1], data[1], lost[1]);
      end else begin
        ring_send(1, lane, 'h02, 16'h0001);
        ring_send(1, 8, 'h02, 16'h0027);
        ring_collect(1, lane, 'h02, done[0], data[0], lost[0]);
        ring_collect(1, 8, 'h02, done[1], data[1], lost[1]);
      end
      for (int k = 0; k < 2; k++)
        if (lost[k] || !done[k])
          fail($sformatf("control write %0d in the first ring cycle allowed after rst_lane_n was %s", k,
                         lost[k] ? "lost" : "refused"));
      if (round == 0) expect_register(8, 'h01, 'hFFFF, 'h0ACE, "RENAK_TIMEOUT written first after rst_lane_n");
      else expect_register(8, 'h02, 'h00FF, 'h27, "DESKEW_TIMEOUT written first after rst_lane_n");
      expect_register(lane, 'h02, 'h0001, 1, "LANE_CONTROL written first after rst_lane_n");

      // Let traffic show that the lane's descrambler is off
      scramble_off[lane] = 1;
      tx_budget = 60;
      tx_enable = 1;
      while (tx_budget > 0) @(negedge clk_lane);
      drain(2000.0, "after the first control writes");
      check_first_skp("after the first control writes");
    end

    // A control write in the first ring cycle allowed after rst_ring_n alone
    note("control write in the first ring cycle allowed after rst_ring_n at its minimum length");
    @(negedge clk_ring);
    #(3.1);
    ring_reset(ring_reset_min_ns());
    wait_ring_cycles_after_rise(RING_DROP_CYCLES);
    ring_send(1, 8, 'h01, 16'h0BAD);
    ring_send(0, 5, 'h00, 0);
    ring_collect(1, 8, 'h01, done[0], data[0], lost[0]);
    ring_collect(0, 5, 'h00, done[1], data[1], lost[1]);
    if (lost[0] || !done[0]) fail("RENAK_TIMEOUT write in the 5th ring cycle after rst_ring_n was not served");
    if (lost[1] || !done[1] || data[1][2:0] != 3'd5) fail("LANE_ID read right after that write was not served");
    expect_register(8, 'h01, 'hFFFF, 'h0BAD, "RENAK_TIMEOUT written first after rst_ring_n");
    expect_register(lane, 'h02, 'h0001, 1, "LANE_CONTROL after rst_ring_n");

    // Both together: the ring is released last, so its first cycle allows a control write
    note("control write in the first ring cycle allowed after both resets at their minimum lengths");
    tx_budget = 1000;
    tx_enable = 1;
    repeat (150) @(negedge clk_lane);
    #(0.83 * lane_period);
    fork
      lane_reset(lane_reset_min_ns());
      ring_reset(ring_reset_min_ns());
    join
    tx_budget = 40;
    start_link();
    wait_ring_cycles_after_rise(RING_DROP_CYCLES);
    ring_send(1, 8, 'h02, 16'h0031);
    ring_send(1, 7, 'h02, 16'h0000);
    ring_collect(1, 8, 'h02, done[0], data[0], lost[0]);
    ring_collect(1, 7, 'h02, done[1], data[1], lost[1]);
    if (lost[0] || !done[0]) fail("DESKEW_TIMEOUT write in the 5th ring cycle after both resets was not served");
    if (lost[1] || !done[1]) fail("LANE_CONTROL write in the 5th ring cycle after both resets was not served");
    expect_register(8, 'h02, 'h00FF, 'h31, "DESKEW_TIMEOUT written first after both resets");
    expect_register(8, 'h01, 'hFFFF, 'h0100, "RENAK_TIMEOUT after both resets");
    while (tx_budget > 0) @(negedge clk_lane);
    drain(2000.0, "after both resets");
    check_first_skp("after both resets");
  endtask

  // Randomize the controls, leave a deskew timeout on record, run random
  // traffic and cut it with each reset at a random time
  task automatic case_random_controls();
    bit [15:0] renak;
    bit [15:0] deskew;
    bit [7:0] lanes_off;
    bit [15:0] value;
    string which;
    for (int round = 0; round < 3; round++) begin
      which = round == 0 ? "rst_lane_n" : round == 1 ? "rst_ring_n" : "rst_lane_n and rst_ring_n";
      note($sformatf("%s from random controls and random traffic", which));

      // Randomize the controls while the stream is paused
      pause_stream(60.0);
      renak = 16'(rand_range('h0400, 'hFFFF));
      deskew = 16'(rand_range(12, round == 1 ? 255 : 20));
      lanes_off = 8'(rand32());
      set_renak(renak);
      ring_write(8, 'h02, deskew);
      for (int lane = 0; lane < 8; lane++) ring_write(lane, 'h02, 16'(lanes_off[lane]));
      scramble_off = lanes_off;

      // Put a deskew timeout on record before a datapath reset
      if (round != 1) begin
        for (int lane = 0; lane < 8; lane++) lane_skew[lane] = 0;
        lane_skew[7] = 24;
        max_skew = 24;
        unknown_phase = 1;
        send_flits(30);
        #(300.0);
        ring_read(8, 'h17, value);
        if (value == 0) fail("no deskew timeout on record before the reset");
        pause_stream(100.0);
        unknown_phase = 0;
      end

      // Cut random traffic at a random time
      latency_enforce = 0;
      set_weights(40, 30, 10, 5, 5, 5, 3, 1, 1);
      ready_mode = 2;
      ready_chance = 0.6;
      tx_explicit_chance = 0.5;
      set_skews(0, 8, 0);
      tx_budget = 1000;
      tx_enable = 1;
      #(real'(rand_range(300, 900)) + real'(rand_range(0, 999)) / 1000.0);
      case (round)
        0: lane_reset(lane_reset_min_ns());
        1: ring_reset(ring_reset_min_ns());
        default: fork
          lane_reset(lane_reset_min_ns());
          ring_reset(ring_reset_min_ns());
        join
      endcase
      wait (rst_ring_n == 1);

      // Wait for the counter copies, which may be 16 ring cycles old
      repeat (20) @(negedge clk_ring);

      // A datapath reset restores every control, a ring reset keeps them
      if (round == 1) begin
        want(8, 'h01, 'hFFFF, renak, "RENAK_TIMEOUT after rst_ring_n");
        want(8, 'h02, 'h00FF, deskew, "DESKEW_TIMEOUT after rst_ring_n");
        for (int lane = 0; lane < 8; lane++)
          want(lane, 'h02, 'h0001, lanes_off[lane], "LANE_CONTROL after rst_ring_n");
      end else begin
        want(8, 'h01, 'hFFFF, 'h0100, $sformatf("RENAK_TIMEOUT after %s", which));
        want(8, 'h02, 'h00FF, 'h0A, $sformatf("DESKEW_TIMEOUT after %s", which));
        want(8, 'h04, 'h00FF, 0, $sformatf("DESKEW_MISSING after %s", which));
        want(8, 'h17, 'hFFFF, 0, $sformatf("DESKEW_TIMEOUTS after %s", which));
        for (int lane = 0; lane < 8; lane++) begin
          want(lane, 'h02, 'h0001, 0, $sformatf("LANE_CONTROL after %s", which));
          want(lane, 'h05, 'hFFFF, 0, $sformatf("FIFO_OVERFLOWS after %s", which));
        end
      end
      run_checks();

      // Close the traffic and compare every counter
      ready_mode = 0;
      if (round == 1) begin
        tx_budget = 0;
        send_clean_tail(4);
        drain(10000.0, $sformatf("after %s from random controls", which));
      end else begin
        set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
        tx_budget = 100;
        start_link();
        while (tx_budget > 0) @(negedge clk_lane);
        drain(3000.0, $sformatf("after %s from random controls", which));
      end
      check_counters($sformatf("after %s from random controls", which), 1);
    end
  endtask

  // Sweep both resets across writes of the clk_lane controls
  task automatic case_clk_lane_write_sweeps();
    real offset;
    int count;
    note("rst_lane_n in each cycle of a DESKEW_TIMEOUT and a LANE_CONTROL write");
    count = 0;
    for (offset = 40.0; offset < 160.0; offset += 2.9 * lane_period) begin
      reset_during_write(1, 8, 'h02, 'h00FF, 16'h000A, 16'h000A, 16'h0040 + 16'(count % 64), offset);
      reset_during_write(1, 5, 'h02, 'h0001, 16'h0000, 16'h0000, 16'h0001, offset - 29.3);
      count++;
    end
    note($sformatf("%0d lane resets placed across each write", count));
    note("rst_ring_n in each cycle of a DESKEW_TIMEOUT and a LANE_CONTROL write");
    count = 0;
    for (offset = 40.0; offset < 150.0; offset += 0.53 * ring_period) begin
      reset_during_write(0, 8, 'h02, 'h00FF, 16'h000A, 16'h0080 + 16'(count % 32), 16'h0020 + 16'(count % 32), offset);
      reset_during_write(0, 5, 'h02, 'h0001, 16'h0000, 16'h0000, 16'h0001, offset - 26.9);
      count++;
    end
    ring_write(5, 'h02, 16'h0000);
    ring_write(8, 'h02, 16'h000A);
    note($sformatf("%0d ring resets placed across each write", count));
  endtask

  // Release rst_lane_n for one to five clk_lane cycles between two pulses of
  // the minimum length, from each clk_lane cycle of a clk_dec period, so the
  // second pulse falls in each cycle of a realignment. The clock monitors check
  // every rise-to-rise interval on the way.
  task automatic case_short_release();
    for (int fall = 0; fall < 4; fall++)
      for (int gap = 1; gap <= 5; gap++) begin
        note($sformatf("rst_lane_n released for %0d clk_lane cycles between two pulses, from clk_lane cycle %0d of a clk_dec period",
                       gap, fall));
        @(posedge clk_dec_out);
        repeat (fall) @(posedge clk_lane);
        #(0.3 * lane_period);
        lane_reset(lane_reset_min_ns());
        #(real'(gap) * lane_period);
        lane_reset(lane_reset_min_ns());
        repeat (LANE_START_CYCLE + 8) @(negedge clk_lane);
      end
  endtask

  // Read each lane's SKP_COUNT in the first ring cycle allowed after rst_ring_n.
  // The counts were taken long before, so the kept value must come back, not
  // the ring side's reset value.
  task automatic case_counters_after_ring_reset();
    bit [15:0] value;
    bit done;
    bit lost;
    real phase;
    note("lane counters read in the first ring cycle allowed after rst_ring_n");

    // Count a few SKPs on every lane, then stop the stream
    skp_interval = 8;
    send_flits(40);
    drain(3000.0, "before the counter reads");
    pause_stream(60.0);
    repeat (20) @(negedge clk_ring);

    // Reset the ring with its release at two phases of clk_ring, then read at once
    for (int round = 0; round < 2; round++)
      for (int lane = 0; lane < 8; lane++) begin
        phase = round == 0 ? 0.0 : 0.45 * ring_period;
        #(phase);
        ring_reset(ring_reset_min_ns());
        wait_ring_cycles_after_rise(RING_DROP_CYCLES);
        ring_send(0, lane, 'h03, 0);
        ring_collect(0, lane, 'h03, done, value, lost);
        if (lost || !done)
          fail($sformatf("SKP_COUNT read of lane %0d in the 5th ring cycle after rst_ring_n rose was not served", lane));
        else if (int'(value) != exp_skp[lane])
          fail($sformatf("SKP_COUNT of lane %0d reads %0d in the 5th ring cycle after rst_ring_n rose, expected the kept count %0d",
                         lane, value, exp_skp[lane]));
        repeat (20) @(negedge clk_ring);
      end
  endtask

  // Read a counter in the first ring cycle allowed after rst_ring_n of 8 to
  // 60 cycles while SKPs and flits keep arriving. The value must have been
  // copied at most 16 ring cycles before the node inserts it, and the node
  // sees the header no sooner than it enters the ring.
  task automatic case_counter_age_after_ring_reset();
    int lengths [5] = '{8, 17, 30, 48, 60};
    bit [15:0] value;
    bit done;
    bit lost;
    int node;
    int address;
    int low;
    int high;
    real entered;
    real inserted;
    real copied_by;
    string name;
    note("counters read in the first ring cycle allowed after rst_ring_n of 8 to 60 cycles, with a SKP every 2 to 4 flits");
    pause_stream(60.0);
    lane_reset(lane_reset_min_ns());
    set_skews(0, 6, 1);
    skp_interval_min = 2;
    skp_interval_max = 4;
    skp_interval = 3;
    tx_explicit_chance = 0.3;
    set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
    skp_pin_times.delete();
    skp_log_on = 1;
    start_message_log();
    tx_budget = 100000;
    start_link();
    repeat (30) @(negedge clk_ring);

    foreach (lengths[k])
      for (int counter = 0; counter < 2; counter++) begin
        node = counter == 0 ? 0 : 8;
        address = counter == 0 ? 'h03 : 'h10;
        name = counter == 0 ? "SKP_COUNT of lane 0" : "FLITS_ACCEPTED";
        repeat (8) @(negedge clk_ring);
        #(0.37 * ring_period * real'(counter));
        ring_reset(real'(lengths[k]) * ring_period);
        wait_ring_cycles_after_rise(RING_DROP_CYCLES);
        entered = $realtime + ring_period / 2.0;
        ring_send(0, node, address, 0);
        ring_collect(0, node, address, done, value, lost);

        // Bound the count from the SKPs at the pins or from the acks and
        // arrivals. The node inserts the value no sooner than one ring cycle
        // before the frame returns for each node after it, and two more are
        // allowed for the ring's input and output registers.
        inserted = ring_returned_at - real'(8 - node + 2) * ring_period;
        if (inserted < entered) inserted = entered;
        copied_by = inserted - 16.0 * ring_period;
        low = 0;
        high = 0;
        if (counter == 0) begin
          foreach (skp_pin_times[i]) begin
            if (skp_pin_times[i] < copied_by - 10.0 * lane_period) low++;
            if (skp_pin_times[i] < ring_returned_at) high++;
          end
        end else begin
          foreach (message_log_number[i])
            if (!message_log_nak[i] && message_log_time[i] <= copied_by && message_log_number[i] + 1 > low)
              low = message_log_number[i] + 1;
          foreach (first_copy_start[n])
            if (first_copy_start[n] < ring_returned_at && n + 1 > high) high = n + 1;
        end
        if (lost || !done)
          fail($sformatf("%s read in the 5th ring cycle after a %0d-cycle rst_ring_n was not served", name, lengths[k]));
        else if (int'(value) < low)
          fail($sformatf("Register ring: %s reads %0d in the 5th ring cycle after a %0d-cycle rst_ring_n, but it had reached %0d 16 ring cycles before the node inserted it, so the copy is older than 16 ring cycles",
                         name, value, lengths[k], low));
        else if (int'(value) > high)
          fail($sformatf("Register ring: %s reads %0d in the 5th ring cycle after a %0d-cycle rst_ring_n, more than the %0d that had arrived when the read returned",
                         name, value, lengths[k], high));
        else
          note($sformatf("%s reads %0d after a %0d-cycle rst_ring_n, within %0d to %0d", name, value, lengths[k], low, high));
      end

    tx_budget = 0;
    skp_log_on = 0;
    message_log_on = 0;
    skp_interval_max = 0;
    skp_interval = 48;
    drain(3000.0, "after the counter reads under traffic");
  endtask

  // Assert rst_lane_n at rising offsets after a lane node takes a LANE_CONTROL
  // write, with the control read back in a stream of frames through the reset.
  // The node refuses a second write while the first is crossing, which gives
  // the offsets at which rst_lane_n falls before the crossing has completed.
  task automatic case_lane_control_across_reset();
    localparam int READS = 14;
    int lanes [2] = '{1, 6};
    real lead_ns [2];
    real busy_ns [2];
    int kept_count [2];
    int crossing_count [2];
    int stale_count [2];
    bit done;
    bit lost;
    bit served;
    bit kept;
    bit crossing;
    bit stale;
    bit [15:0] value;
    bit read_done [READS];
    bit read_lost [READS];
    bit [15:0] read_value [READS];
    real read_at [READS];
    real start;
    real first_at;
    real free_ns;
    real taken_at;
    real fall_at;
    real rise_at;
    real settled_at;
    real offset;
    real offsets [$];
    int lane;
    int gap;
    int first_slot;
    int reads_in_reset;
    int wrong;
    int count;
    string label;
    string pattern;
    string reason;
    string problem;
    string first_wrong;
    string timeline;
    string outcome;
    note("LANE_CONTROL written on lanes 1 and 6, then rst_lane_n at rising offsets after the write");
    set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
    pause_stream(60.0);

    // Find how long each node refuses a second write, and when it takes the first
    foreach (lanes[index]) begin
      lane = lanes[index];
      expect_register(lane, 'h02, 'h0001, 0, "LANE_CONTROL before the reset sweep");
      busy_ns[index] = 0.0;
      free_ns = 0.0;
      served = 0;
      for (gap = 0; gap < 24 && !served; gap++) begin
        @(negedge clk_ring);
        start = $realtime;
        ring_send(1, lane, 'h02, 16'h0001);
        repeat (gap) @(negedge clk_ring);
        ring_send(1, lane, 'h02, 16'h0000);
        ring_collect(1, lane, 'h02, done, value, lost);
        first_at = ring_returned_at;
        if (lost || !done) fail($sformatf("lane %0d: first write of a pair was not served", lane));
        ring_collect(1, lane, 'h02, done, value, lost);
        if (lost) fail($sformatf("lane %0d: second write of a pair was lost", lane));
        served = done;
        if (gap == 0) lead_ns[index] = first_at - real'(8 - lane) * ring_period - start;
        if (served) free_ns = ring_returned_at - first_at;
        else busy_ns[index] = ring_returned_at - first_at;
        repeat (24) @(negedge clk_ring);
        if (!served) ring_write(lane, 'h02, 16'h0000);
      end
      if (!served) fail($sformatf("lane %0d: second write refused at every gap up to 24 ring cycles", lane));
      expect_register(lane, 'h02, 'h0001, 0, "LANE_CONTROL after the pairs of writes");
      note($sformatf("lane %0d: a second write is refused %0.1f ns after the first and served %0.1f ns after it",
                     lane, busy_ns[index], free_ns));
      kept_count[index] = 0;
      crossing_count[index] = 0;
      stale_count[index] = 0;
    end

    count = 0;
    // Sweep past the crossing and the guard after it, into resets that must
    // clear the control, and in 1 ns steps over the last ring cycle that
    // must keep the write, where the lane's reset reaches the ring side only
    // after the crossing has completed
    for (offset = 0.0; offset < 181.0; offset += 6.0) offsets.push_back(offset);
    for (offset = busy_ns[0] - 2.0 * ring_period; offset < busy_ns[0] - ring_period; offset += 1.0)
      offsets.push_back(offset);
    foreach (offsets[step]) begin
      offset = offsets[step];
      foreach (lanes[index]) begin
        lane = lanes[index];

        // Start the reads so that one passes the node while rst_lane_n is low.
        // A frame is two words, so reads follow the write every second ring
        // cycle from the second, and one idle cycle shifts them by one.
        first_slot = 2;
        while (real'(first_slot) * ring_period < offset + 1.0) first_slot++;
        @(negedge clk_ring);
        fork
          begin
            ring_send(1, lane, 'h02, 16'h0001);
            repeat (first_slot % 2) @(negedge clk_ring);
            for (int k = 0; k < READS; k++) ring_send(0, lane, 'h02, 0);
          end
          begin
            #(lead_ns[index] + offset);
            lane_reset(lane_reset_min_ns());
          end
        join
        fall_at = lane_fall_time;
        rise_at = lane_rise_time;

        // Collect the write and the reads
        ring_collect(1, lane, 'h02, done, value, lost);
        taken_at = ring_returned_at - real'(8 - lane) * ring_period;
        for (int k = 0; k < READS; k++) begin
          ring_collect(0, lane, 'h02, read_done[k], read_value[k], read_lost[k]);
          read_at[k] = ring_returned_at - real'(8 - lane) * ring_period;
          read_value[k] = read_value[k] & 16'h0001;
        end

        // Read again once the lane runs and every crossing has settled
        repeat (30) @(negedge clk_ring);
        ring_read(lane, 'h02, value);
        kept = value[0];
        crossing = fall_at - taken_at <= busy_ns[index] - ring_period;
        stale = fall_at - taken_at > busy_ns[index] + real'(LANE_CONTROL_GUARD_CYCLES + 1) * ring_period;
        label = $sformatf("lane %0d, rst_lane_n %0.1f ns after the write was taken", lane, fall_at - taken_at);

        // Check every read against the outcome of the write. A cleared control
        // may still read 1 until the reset has crossed to the ring side.
        settled_at = fall_at + real'(LANE_RESET_ENTRY_CYCLES) * lane_period +
                     real'(RING_RESET_ENTRY_CYCLES) * ring_period;
        reads_in_reset = 0;
        wrong = 0;
        first_wrong = "";
        pattern = "";
        for (int k = 0; k < READS; k++) begin
          if (read_at[k] >= fall_at && read_at[k] < rise_at) reads_in_reset++;
          pattern = {pattern, read_lost[k] ? "x" : !read_done[k] ? "-" : read_value[k] ? "1" : "0"};
          if (read_lost[k]) reason = "was lost";
          else if (!read_done[k]) reason = "came back with done clear";
          else if (read_value[k] != 0 && !done) reason = "returns 1 after a refused write";
          else if (read_value[k] != 1 && done && (kept || read_at[k] < fall_at)) reason = "returns 0";
          else if (read_value[k] != 0 && done && !kept && read_at[k] >= settled_at) reason = "returns 1";
          else continue;
          if (wrong == 0)
            first_wrong = $sformatf("the read taken %0.1f ns after the write (%0.1f ns after rst_lane_n fell) %s",
                                    read_at[k] - taken_at, read_at[k] - fall_at, reason);
          wrong++;
        end
        timeline = $sformatf("reads %s from %0.1f ns after rst_lane_n fell, one every %0.1f ns, %0d while it was low",
                             pattern, read_at[0] - fall_at, 2.0 * ring_period, reads_in_reset);
        problem = "";
        if (lost) problem = "the write frame was lost";
        else if (!done && fall_at - taken_at >= ring_period) problem = "the write came back refused";
        else if (!done && kept) problem = "a refused write was applied";
        else if (done && !kept && crossing)
          problem = "the write was not applied after the release, though the node would still have refused a second write";
        else if (done && kept && stale)
          problem = $sformatf("the write was applied after the release, though the node had been ready for a second write for more than %0d ring cycles",
                              LANE_CONTROL_GUARD_CYCLES);
        if (problem != "" && wrong != 0) problem = {problem, ", and "};
        if (wrong != 0) problem = $sformatf("%s%0d of %0d reads wrong, first %s", problem, wrong, READS, first_wrong);
        if (problem != "") fail($sformatf("%s: %s (%s)", label, problem, timeline));
        if (done && crossing) crossing_count[index]++;
        if (done && stale) stale_count[index]++;
        if (done && kept) kept_count[index]++;
        if (!done) outcome = "write refused";
        else if (kept) outcome = "written value kept";
        else outcome = "reset value";
        note($sformatf("%s: %s, %s", label, timeline, outcome));

        // Show, at every fourth offset, that the lane runs with the control
        // read back
        if (count % 4 == 0) begin
          scramble_off[lane] = kept;
          send_flits(16);
          if (kept) drain(2000.0, $sformatf("lane %0d descrambler off", lane));
          else drain(2000.0, $sformatf("lane %0d descrambler on", lane));
          if (naks_taken != 0)
            fail($sformatf("%s: %0d NAKs with the link partner's scrambler matching the read-back", label, naks_taken));
          pause_stream(60.0);
        end

        // Restore the reset value
        ring_write(lane, 'h02, 16'h0000);
        scramble_off[lane] = 0;
        expect_register(lane, 'h02, 'h0001, 0, "LANE_CONTROL written back to 0");
      end
      count++;
    end

    foreach (lanes[index]) begin
      if (crossing_count[index] == 0)
        fail($sformatf("lane %0d: no reset of the sweep fell while the node would refuse a second write", lanes[index]));
      if (stale_count[index] == 0)
        fail($sformatf("lane %0d: no reset of the sweep fell after the guard that follows the crossing", lanes[index]));
      note($sformatf("lane %0d: %0d of %0d resets fell before the crossing had completed, %0d after its guard, and the write was kept at %0d",
                     lanes[index], crossing_count[index], count, stale_count[index], kept_count[index]));
    end
  endtask

  // Check that the re-NAK timer runs with the read-back RENAK_TIMEOUT
  task automatic check_renak_in_use(input bit [15:0] timeout, input string label);
    real interval;
    real expected;
    int first;
    expected = 4.0 * lane_period * real'(timeout == 0 ? 1 : int'(timeout));
    tx_explicit_chance = 1.0;
    first = tx_next + 8;
    plan_copy(first, 0, ERR_UNCORRECTABLE);
    nak_ignore[first] = 1;
    watch_number = first;
    watch_times.delete();
    send_flits(30);
    drain(4000.0 + 2.0 * expected, $sformatf("%s, re-NAK", label));
    if (watch_times.size() < 2) begin
      fail($sformatf("%s: flit %0d was NAKed %0d times, expected 2", label, first, watch_times.size()));
    end else begin
      interval = watch_times[1] - watch_times[0];
      note($sformatf("%s: re-NAK interval %0.1f ns with RENAK_TIMEOUT 0x%04h read back", label, interval, timeout));
      if (interval < expected - 8.0 * lane_period || interval > expected + 8.0 * lane_period)
        fail($sformatf("%s: re-NAK interval %0.1f ns, expected %0.1f ns for RENAK_TIMEOUT 0x%04h read back",
                       label, interval, expected, timeout));
    end
    watch_number = -1;
    tx_explicit_chance = 0.3;
    pause_stream(60.0);
  endtask

  // Check that deskew runs with the read-back DESKEW_TIMEOUT
  // Lane 7 comes 14 ns late, past the skew limit but within what the FIFOs
  // hold. A timeout of 0x0A forces a start before lane 7 reports, and 0x40
  // waits for it.
  task automatic check_deskew_in_use(input bit [15:0] timeout, input string label);
    localparam int LATE_NS = 14;
    bit [15:0] timeouts;
    bit expires;
    expires = int'(timeout[7:0]) < LATE_NS;
    for (int lane = 0; lane < 8; lane++) lane_skew[lane] = 0;
    lane_skew[7] = LATE_NS;
    max_skew = LATE_NS;
    unknown_phase = expires;
    send_flits(16);
    if (expires) #(300.0);
    else drain(3000.0, $sformatf("%s, lane 7 %0d ns late", label, LATE_NS));
    ring_read(8, 'h17, timeouts);
    note($sformatf("%s: %0d deskew timeouts with lane 7 %0d ns late and DESKEW_TIMEOUT 0x%02h read back",
                   label, timeouts, LATE_NS, timeout[7:0]));
    if (expires && timeouts == 0)
      fail($sformatf("%s: no deskew timeout with lane 7 %0d ns late and DESKEW_TIMEOUT 0x%02h read back",
                     label, LATE_NS, timeout[7:0]));
    if (!expires && timeouts != 0)
      fail($sformatf("%s: %0d deskew timeouts with lane 7 %0d ns late and DESKEW_TIMEOUT 0x%02h read back",
                     label, timeouts, LATE_NS, timeout[7:0]));

    // Bring lane 7 back and recover at the next SKP
    if (expires) begin
      pause_stream(100.0);
      lane_skew[7] = 0;
      max_skew = 0;
      unknown_phase = 0;
      send_flits(30);
      drain(8000.0, $sformatf("%s, recovery", label));
    end
    lane_skew[7] = 0;
    max_skew = 0;
    pause_stream(60.0);
  endtask

  // Write RENAK_TIMEOUT or DESKEW_TIMEOUT and reset the datapath behind it
  // The top node refuses a second write while the first is crossing, which
  // gives the offsets at which rst_lane_n falls before the crossing has
  // completed. Registers of other domains cross at different speeds, so each
  // is measured on its own.
  task automatic case_top_control_across_reset();
    localparam int READS = 14;
    int addresses [2] = '{'h01, 'h02};
    bit [15:0] masks [2] = '{16'hFFFF, 16'h00FF};
    bit [15:0] reset_values [2] = '{RENAK_TIMEOUT_RESET, DESKEW_TIMEOUT_RESET};
    bit [15:0] written_values [2] = '{16'h0019, 16'h0040};
    string names [2] = '{"RENAK_TIMEOUT", "DESKEW_TIMEOUT"};
    int address;
    bit [15:0] mask;
    bit [15:0] reset_value;
    bit [15:0] written;
    string name;
    real lead_ns;
    real busy_ns;
    real free_ns;
    real last_offset;
    int kept_count;
    int crossing_count;
    int stale_count;
    int held_written;
    int held_reset;
    bit done;
    bit lost;
    bit served;
    bit kept;
    bit crossing;
    bit stale;
    bit [15:0] value;
    bit read_done [READS];
    bit read_lost [READS];
    bit [15:0] read_value [READS];
    real read_at [READS];
    real start;
    real first_at;
    real taken_at;
    real fall_at;
    real rise_at;
    real settled_at;
    real released_at;
    real offset;
    int gap;
    int first_slot;
    int reads_in_reset;
    int wrong;
    int wrong_released;
    int count;
    string label;
    string pattern;
    string reason;
    string problem;
    string first_wrong;
    string timeline;
    string outcome;
    note("RENAK_TIMEOUT and DESKEW_TIMEOUT written, then rst_lane_n at rising offsets after the write");
    pause_stream(60.0);

    foreach (addresses[index]) begin
      address = addresses[index];
      mask = masks[index];
      reset_value = reset_values[index] & mask;
      written = written_values[index] & mask;
      name = names[index];

      // Find how long the node refuses a second write, and when it takes the first
      expect_register(8, address, mask, reset_value, $sformatf("%s before the reset sweep", name));
      busy_ns = 0.0;
      free_ns = 0.0;
      lead_ns = 0.0;
      served = 0;
      for (gap = 0; gap < 24 && !served; gap++) begin
        @(negedge clk_ring);
        start = $realtime;
        ring_send(1, 8, address, written);
        repeat (gap) @(negedge clk_ring);
        ring_send(1, 8, address, reset_value);
        ring_collect(1, 8, address, done, value, lost);
        first_at = ring_returned_at;
        if (lost || !done) fail($sformatf("%s: first write of a pair was not served", name));
        ring_collect(1, 8, address, done, value, lost);
        if (lost) fail($sformatf("%s: second write of a pair was lost", name));
        served = done;
        if (gap == 0) lead_ns = first_at - start;
        if (served) free_ns = ring_returned_at - first_at;
        else busy_ns = ring_returned_at - first_at;
        repeat (24) @(negedge clk_ring);
        if (!served) ring_write(8, address, reset_value);
      end
      if (!served) fail($sformatf("%s: second write refused at every gap up to 24 ring cycles", name));
      expect_register(8, address, mask, reset_value, $sformatf("%s after the pairs of writes", name));
      note($sformatf("%s: a second write is refused %0.1f ns after the first and served %0.1f ns after it",
                     name, busy_ns, free_ns));

      note($sformatf("%s: a cleared write must read as reset from %0.1f ns after rst_lane_n falls, and a kept one as written from %0.1f ns",
                     name, real'(LANE_RESET_ENTRY_CYCLES) * lane_period + real'(RING_RESET_ENTRY_CYCLES) * ring_period,
                     lane_reset_min_ns() + real'(LANE_START_CYCLE) * lane_period +
                     real'(CONTROL_REFUSED_RING_CYCLES) * ring_period));

      // Sweep from inside the crossing to past its guard
      kept_count = 0;
      crossing_count = 0;
      stale_count = 0;
      held_written = 0;
      held_reset = 0;
      count = 0;
      last_offset = busy_ns + real'(TOP_CONTROL_GUARD_CYCLES + 3) * ring_period;
      if (last_offset < 180.0) last_offset = 180.0;
      for (offset = 0.0; offset < last_offset + 1.0; offset += 6.0) begin

        // Start the reads so that one passes the node while rst_lane_n is low.
        // A frame is two words, so reads follow the write every second ring
        // cycle from the second, and one idle cycle shifts them by one.
        first_slot = 2;
        while (real'(first_slot) * ring_period < offset + 1.0) first_slot++;
        @(negedge clk_ring);
        fork
          begin
            ring_send(1, 8, address, written);
            repeat (first_slot % 2) @(negedge clk_ring);
            for (int k = 0; k < READS; k++) ring_send(0, 8, address, 0);
          end
          begin
            #(lead_ns + offset);
            lane_reset(lane_reset_min_ns());
          end
        join
        fall_at = lane_fall_time;
        rise_at = lane_rise_time;

        // Collect the write and the reads
        ring_collect(1, 8, address, done, value, lost);
        taken_at = ring_returned_at;
        for (int k = 0; k < READS; k++) begin
          ring_collect(0, 8, address, read_done[k], read_value[k], read_lost[k]);
          read_at[k] = ring_returned_at;
          read_value[k] = read_value[k] & mask;
        end

        // Read again once the datapath runs and every crossing has settled
        repeat (30) @(negedge clk_ring);
        ring_read(8, address, value);
        value = value & mask;
        kept = value == written;
        crossing = fall_at - taken_at <= busy_ns - ring_period;
        stale = fall_at - taken_at > busy_ns + real'(TOP_CONTROL_GUARD_CYCLES + 1) * ring_period;
        label = $sformatf("%s, rst_lane_n %0.1f ns after the write was taken", name, fall_at - taken_at);

        // Check every read against the outcome of the write. The reset reaches
        // the ring side through a synchronizer, so a cleared control may read
        // the written value until settled_at. A kept control may read either
        // value until the release has crossed to the ring.
        settled_at = fall_at + real'(LANE_RESET_ENTRY_CYCLES) * lane_period +
                     real'(RING_RESET_ENTRY_CYCLES) * ring_period;
        released_at = rise_at + real'(LANE_START_CYCLE) * lane_period +
                      real'(CONTROL_REFUSED_RING_CYCLES) * ring_period;
        reads_in_reset = 0;
        wrong = 0;
        wrong_released = 0;
        first_wrong = "";
        pattern = "";
        for (int k = 0; k < READS; k++) begin
          if (read_at[k] >= fall_at && read_at[k] < rise_at) reads_in_reset++;
          if (read_lost[k]) pattern = {pattern, "x"};
          else if (!read_done[k]) pattern = {pattern, "-"};
          else if (read_value[k] == written) pattern = {pattern, "W"};
          else if (read_value[k] == reset_value) pattern = {pattern, "R"};
          else pattern = {pattern, "?"};
          if (done && kept && !read_lost[k] && read_done[k] && read_at[k] >= settled_at && read_at[k] < released_at) begin
            if (read_value[k] == written) held_written++;
            else if (read_value[k] == reset_value) held_reset++;
          end
          if (read_lost[k]) reason = "was lost";
          else if (!read_done[k]) reason = "came back with done clear";
          else if (read_value[k] != written && read_value[k] != reset_value)
            reason = $sformatf("returns 0x%04h, neither written nor reset value", read_value[k]);
          else if (!done && read_value[k] != reset_value) reason = "returns the value of a refused write";
          else if (done && read_at[k] < fall_at && read_value[k] != written) reason = "returns the reset value";
          else if (done && kept && read_at[k] >= released_at && read_value[k] != written)
            reason = "returns the reset value after the release had reached the ring";
          else if (done && !kept && read_at[k] >= released_at && read_value[k] != reset_value)
            reason = "returns the written value after the release had reached the ring";
          else if (done && !kept && read_at[k] >= settled_at && read_value[k] != reset_value)
            reason = "returns the written value after the reset had reached the ring";
          else continue;
          if (wrong == 0)
            first_wrong = $sformatf("the read taken %0.1f ns after the write (%0.1f ns after rst_lane_n fell) %s",
                                    read_at[k] - taken_at, read_at[k] - fall_at, reason);
          wrong++;
          if (read_at[k] >= released_at) wrong_released++;
        end
        timeline = $sformatf("reads %s from %0.1f ns after rst_lane_n fell, one every %0.1f ns, %0d while it was low",
                             pattern, read_at[0] - fall_at, 2.0 * ring_period, reads_in_reset);
        problem = "";
        if (lost) problem = "the write frame was lost";
        else if (value != written && value != reset_value)
          problem = $sformatf("the control reads 0x%04h after the release, neither written nor reset value", value);
        else if (!done && fall_at - taken_at >= ring_period) problem = "the write came back refused";
        else if (!done && kept) problem = "a refused write was applied";
        else if (done && !kept && crossing)
          problem = "the write was not applied after the release, though the node would still have refused a second write";
        else if (done && kept && stale)
          problem = $sformatf("the write was applied after the release, though the node had been ready for a second write for more than %0d ring cycles",
                              TOP_CONTROL_GUARD_CYCLES);
        if (problem != "" && wrong != 0) problem = {problem, ", and "};
        if (wrong != 0)
          problem = $sformatf("%s%0d of %0d reads wrong, %0d of them after the release had reached the ring, first %s",
                              problem, wrong, READS, wrong_released, first_wrong);
        if (problem != "") fail($sformatf("%s: %s (%s)", label, problem, timeline));
        if (done && crossing) crossing_count++;
        if (done && stale) stale_count++;
        if (done && kept) kept_count++;
        if (!done) outcome = "write refused";
        else if (kept) outcome = "written value kept";
        else outcome = "reset value";
        note($sformatf("%s: %s, %s", label, timeline, outcome));

        // Show, at every tenth offset, that the datapath runs with the control read back
        if (count % 10 == 0) begin
          if (index == 0) check_renak_in_use(value, label);
          else check_deskew_in_use(value, label);
        end

        // Restore the reset value
        ring_write(8, address, reset_value);
        expect_register(8, address, mask, reset_value, $sformatf("%s written back to its reset value", name));
        count++;
      end

      if (crossing_count == 0)
        fail($sformatf("%s: no reset of the sweep fell while the node would refuse a second write", name));
      if (stale_count == 0)
        fail($sformatf("%s: no reset of the sweep fell after the guard that follows the crossing", name));
      note($sformatf("%s: %0d of %0d resets fell before the crossing had completed, %0d after its guard, and the write was kept at %0d",
                     name, crossing_count, count, stale_count, kept_count));
      if (held_written + held_reset != 0)
        note($sformatf("%s: reads of a kept write between the reset reaching the ring and the release returned the written value %0d times and the reset value %0d times",
                       name, held_written, held_reset));
    end
  endtask

  task automatic test_resets();
    bit [15:0] value;
    real offset;
    int count;
    watchdog_ns = 900000.0;
    skp_interval = 48;
    tx_explicit_chance = 0.3;
    set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
    set_skews(0, 6, 1);
    latency_enforce = 1;
    tx_budget = 100;
    start_link();
    set_renak(16'hF00D);
    while (tx_budget > 0) @(negedge clk_lane);

    // rst_lane_n alone in mid-traffic, flit_valid high and acknak_ready low
    note("rst_lane_n for 16 cycles in mid-traffic with flit_valid high and acknak_ready low");
    tx_budget = 1000;
    repeat (20) @(negedge clk_lane);
    ready_mode = 1;
    repeat (10) @(negedge clk_dec_out);
    while (!(flit_valid && acknak_valid)) @(negedge clk_flit_out);
    #(0.37 * lane_period);
    fork
      lane_reset(lane_reset_min_ns());
      begin
        // Send a SKP while the reset is asserted, which must be dropped
        #(6.0 * lane_period);
        inject_skp = 1;
      end
    join
    ready_mode = 0;
    tx_budget = 150;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "after rst_lane_n");
    check_counters("after rst_lane_n", 1);
    expect_register(8, 'h01, 'hFFFF, 'h0100, "RENAK_TIMEOUT after rst_lane_n");

    // rst_ring_n alone in the middle of a frame, traffic running
    note("rst_ring_n for 8 cycles in the middle of a frame");
    set_renak(16'hBEEF);
    tx_budget = 300;
    tx_enable = 1;
    ring_tolerate = 1;
    @(negedge clk_ring);
    ring_send(0, 8, 'h10, 0);
    repeat (3) @(negedge clk_ring);
    #(1.7);
    ring_reset(ring_reset_min_ns());
    wait_ring_cycles_after_rise(RING_DROP_CYCLES);
    ring_frames_header.delete();
    ring_frames_data.delete();
    ring_frames_time.delete();
    ring_tolerate = 0;
    begin
      bit done;
      bit lost;
      ring_send(0, 8, 'h01, 0);
      ring_collect(0, 8, 'h01, done, value, lost);
      if (lost || !done) fail("ring frame in the 5th cycle after rst_ring_n rose was not served");
      else if (value != 16'hBEEF) fail($sformatf("RENAK_TIMEOUT reads 0x%04h after rst_ring_n, expected 0xBEEF", value));
    end
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "after rst_ring_n");
    if (naks_taken != 0) fail("NAKs after rst_ring_n alone");
    check_counters("after rst_ring_n", 1);

    // Both resets together, then the first allowed accesses
    note("rst_lane_n and rst_ring_n together at their minimum lengths");
    tx_budget = 1000;
    tx_enable = 1;
    repeat (200) @(negedge clk_lane);
    #(0.61 * lane_period);
    fork
      lane_reset(lane_reset_min_ns());
      ring_reset(ring_reset_min_ns());
    join_none
    #(lane_reset_min_ns() + 0.01);
    tx_budget = 200;
    start_link();
    wait (rst_ring_n == 1);
    wait_ring_cycles_after_rise(RING_DROP_CYCLES);
    begin
      bit done;
      bit lost;
      ring_send(0, 8, 'h00, 0);
      ring_collect(0, 8, 'h00, done, value, lost);
      if (lost || !done || value != 16'hF6C0) fail("ring read in the 5th cycle after both resets failed");
    end
    set_renak('hFFFF);
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "after both resets");
    check_counters("after both resets", 1);

    // From random states
    for (int round = 0; round < 3; round++) begin
      note($sformatf("rst_lane_n from a random state, round %0d", round));
      latency_enforce = 0;
      set_weights(40, 30, 10, 5, 5, 5, 3, 1, 1);
      ready_mode = 2;
      ready_chance = 0.6;
      tx_explicit_chance = 0.5;
      set_skews(0, 8, 0);
      tx_budget = 1000;
      tx_enable = 1;
      #(real'(rand_range(300, 900)) + real'(rand_range(0, 999)) / 1000.0);
      if (round == 2) begin
        fork
          lane_reset(lane_reset_min_ns());
          ring_reset(ring_reset_min_ns());
        join
      end else begin
        lane_reset(lane_reset_min_ns());
      end
      ready_mode = 0;
      latency_enforce = 1;
      set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
      tx_budget = 150;
      start_link();
      wait (rst_ring_n == 1);
      set_renak('hFFFF);
      while (tx_budget > 0) @(negedge clk_lane);
      drain(3000.0, "after a random-state reset");
      check_counters("after a random-state reset", 1);
    end

    // rst_ring_n at random points of random ring traffic
    note("rst_ring_n during ring traffic");
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          bit done;
          bit lost;
          ring_tolerate = 1;
          repeat (3) begin
            @(negedge clk_ring);
            ring_send(0, rand_range(0, 8), rand_range(0, 5), 0);
            ring_collect(0, 0, 0, done, value, lost);
          end
        end
        begin
          #(real'(rand_range(0, 300)) + 0.13 * real'(round));
          ring_reset(ring_reset_min_ns());
        end
      join
      repeat (40) @(negedge clk_ring);
      ring_frames_header.delete();
      ring_frames_data.delete();
      ring_frames_time.delete();
      ring_tolerate = 0;
      expect_register(8, 'h01, 'hFFFF, 'hFFFF, "RENAK_TIMEOUT after rst_ring_n");
      expect_register(3, 'h00, 'h0007, 3, "LANE_ID after rst_ring_n");
    end

    // Resets in each cycle of a ring-to-datapath transfer
    note("rst_lane_n in each cycle of a RENAK_TIMEOUT write");
    latency_enforce = 0;
    count = 0;
    for (offset = 40.0; offset < 160.0; offset += 1.3 * lane_period) begin
      reset_during_write(1, 8, 'h01, 'hFFFF, 16'h0100, 16'h0100, 16'h4000 + 16'(count), offset);
      count++;
    end
    note($sformatf("%0d lane resets placed across the write", count));
    note("rst_ring_n in each cycle of a RENAK_TIMEOUT write");
    count = 0;
    for (offset = 40.0; offset < 150.0; offset += 0.37 * ring_period) begin
      reset_during_write(0, 8, 'h01, 'hFFFF, 16'h0100, 16'h2000 + 16'(count), 16'h4000 + 16'(count), offset);
      count++;
    end
    note($sformatf("%0d ring resets placed across the write", count));

    // Reset phases, first accesses, random controls and clk_lane control writes
    case_reset_phases();
    case_first_accesses();
    case_random_controls();
    case_clk_lane_write_sweeps();
    case_counters_after_ring_reset();
    case_counter_age_after_ring_reset();
    case_short_release();

    // Bypass the dividers in test mode while rst_lane_n holds the datapath
    note("test_mode: clk_flit_out and clk_dec_out follow clk_lane");
    rst_lane_n = 0;
    lane_fall_time = $realtime;
    lane_rise_time = 1.0e12;
    clear_link_state();
    repeat (20) @(negedge clk_lane);
    clock_checks_on = 0;
    test_mode = 1;
    repeat (4) @(negedge clk_lane);
    count = 0;
    for (int k = 0; k < 16; k++) begin
      @(posedge clk_lane);
      #(lane_period / 4.0);
      if (clk_flit_out !== 1'b1 || clk_dec_out !== 1'b1) count++;
      @(negedge clk_lane);
      #(lane_period / 4.0);
      if (clk_flit_out !== 1'b0 || clk_dec_out !== 1'b0) count++;
    end
    if (count != 0)
      fail($sformatf("test_mode: clk_flit_out or clk_dec_out differed from clk_lane in %0d of 32 half cycles", count));

    // Return to functional mode, restart the clock checks and release the reset
    test_mode = 0;
    repeat (20) @(negedge clk_lane);
    last_flit_rise = -1.0;
    last_dec_rise_check = -1.0;
    clock_checks_on = 1;
    repeat (20) @(negedge clk_lane);
    rst_lane_n = 1;
    lane_rise_time = $realtime;
    repeat (40) @(negedge clk_ring);

    // Traffic still works after all of that
    lane_reset(lane_reset_min_ns());
    latency_enforce = 1;
    tx_budget = 100;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "after the reset sweeps");
    print_latency();
  endtask

  // Control writes still crossing when rst_lane_n falls
  task automatic test_control_reset();
    watchdog_ns = 900000.0;
    skp_interval = 48;
    tx_explicit_chance = 0.3;
    set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
    tx_budget = 100;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "before the control sweeps");
    case_lane_control_across_reset();
    case_top_control_across_reset();
  endtask

  // Follow a control write by a second one, one ring cycle later each time,
  // until the second is served. The crossing is busy until its acknowledge has
  // fallen at the source, and a write served before that would be lost.
  task automatic sweep_second_write(input int node, input int address, input int mask,
                                    input bit [15:0] first, input bit [15:0] second);
    bit done;
    bit lost;
    bit served;
    bit [15:0] value;
    int gap;
    served = 0;
    for (gap = 0; gap < 24 && !served; gap++) begin
      @(negedge clk_ring);
      ring_send(1, node, address, first);
      repeat (gap) @(negedge clk_ring);
      ring_send(1, node, address, second);
      ring_collect(1, node, address, done, value, lost);
      if (lost || !done) fail($sformatf("node %0d: first write of a pair was not served", node));
      ring_collect(1, node, address, done, value, lost);
      if (lost) fail($sformatf("node %0d: second write of a pair was lost", node));
      served = done;
      repeat (24) @(negedge clk_ring);
      expect_register(node, address, mask, served ? second : first, "control after a pair of writes");
    end
    if (!served) fail($sformatf("node %0d: second write refused at every gap up to 24 ring cycles", node));
    else if (trace_messages) note($sformatf("node %0d: second write first served %0d ring cycles after the first", node, gap - 1));
  endtask

  // Read a control back 0 to 5 ring cycles after writing it, while the write
  // still crosses. The read must return the written value.
  task automatic sweep_read_after_write(input int node, input int address, input int mask,
                                        input bit [15:0] first, input bit [15:0] second);
    bit done;
    bit lost;
    bit [15:0] value;
    bit [15:0] written;
    for (int gap = 0; gap < 6; gap++) begin
      written = gap % 2 == 0 ? first : second;
      @(negedge clk_ring);
      ring_send(1, node, address, written);
      repeat (gap) @(negedge clk_ring);
      ring_send(0, node, address, 0);
      ring_collect(1, node, address, done, value, lost);
      if (lost || !done) fail($sformatf("node %0d: write before a read-back was not served", node));
      ring_collect(0, node, address, done, value, lost);
      if (lost || !done) fail($sformatf("node %0d: read-back was not served", node));
      else if ((int'(value) & mask) != (int'(written) & mask))
        fail($sformatf("node %0d: read %0d ring cycles after a write of 0x%04h returns 0x%04h",
                       node, gap, written & mask, value & mask));
      repeat (24) @(negedge clk_ring);
      expect_register(node, address, mask, written, "control after a read-back");
    end
  endtask

  // Release rst_ring_n just after a clk_ring edge with a TOP_ID read whose
  // header and data word are sampled in the first cycles after, then six
  // reads back to back. The early frame may be dropped whole or served,
  // every later frame must be served, and ring_out must stay in pairs.
  task automatic case_ring_framing_after_reset();
    localparam bit [15:0] EARLY_DATA = 16'h2537;
    int lengths [6] = '{8, 9, 12, 8, 23, 15};
    int early_edges [6] = '{3, 3, 1, 4, 2, 3};
    real delays [6] = '{0.4, 2.5, 1.0, 4.2, 0.4, 0.1};
    int served;
    int frames;
    int burst_start;
    int burst_length;
    int last_length;
    bit [15:0] header;
    bit [15:0] data;
    bit misframed;
    string problem;
    note("frames across the release of rst_ring_n");
    foreach (lengths[k]) begin
      note($sformatf("rst_ring_n for %0d cycles released %0.1f ns after a clk_ring edge, TOP_ID read sampled at edges %0d and %0d after it, six reads from edge %0d",
                     lengths[k], delays[k], early_edges[k], early_edges[k] + 1, early_edges[k] + 3));
      repeat (10) @(negedge clk_ring);
      ring_tolerate = 1;
      @(posedge clk_ring);
      #(delays[k]);
      rst_ring_n = 0;
      ring_fall_time = $realtime;
      ring_rise_time = 1.0e12;
      repeat (lengths[k]) @(posedge clk_ring);
      #(delays[k]);
      rst_ring_n = 1;
      ring_rise_time = $realtime;
      ring_log_data.delete();
      ring_log_first.delete();
      ring_log_on = 1;

      // Send the early frame, an idle cycle, then six frames back to back
      wait_ring_cycles_after_rise(early_edges[k] - 1);
      ring_send(0, 8, 'h00, EARLY_DATA);
      @(negedge clk_ring);
      for (int r = 0; r < 6; r++) ring_send(0, 8, 'h00, 16'(rand32()));
      repeat (40) @(negedge clk_ring);
      ring_log_on = 0;

      // Split ring_out into bursts and bursts into frames
      problem = "";
      misframed = 0;
      served = 0;
      frames = 0;
      last_length = 0;
      burst_start = 0;
      while (burst_start < ring_log_data.size()) begin
        burst_length = 1;
        while (burst_start + burst_length < ring_log_data.size() && !ring_log_first[burst_start + burst_length])
          burst_length++;
        for (int w = burst_start; w < burst_start + burst_length; w += 2) begin
          header = ring_log_data[w];
          if ((header & 16'hBFFF) == (EARLY_DATA & 16'hBFFF)) begin
            misframed = 1;
            continue;
          end
          if (w + 1 == burst_start + burst_length) continue;
          data = ring_log_data[w + 1];
          frames++;
          if (header != 16'h6000 || data != 16'hF6C0) begin
            if (problem == "")
              problem = $sformatf("frame 0x%04h 0x%04h came back where only served TOP_ID reads (0x6000 0xF6C0) may", header, data);
          end else begin
            served++;
          end
        end
        if (burst_length % 2 != 0 && problem == "")
          problem = $sformatf("ring_out carried an odd burst of %0d words, so its words are no longer paired into frames",
                              burst_length);
        last_length = burst_length;
        burst_start += burst_length;
      end
      if (misframed && problem != "")
        problem = $sformatf("the data word 0x%04h of the early frame came back as a header, and %s", EARLY_DATA, problem);
      else if (misframed)
        problem = $sformatf("the data word 0x%04h of the early frame came back as a header", EARLY_DATA);
      if (problem == "" && (last_length != 12 || served < 6 || served > 7 || (served == 7 && frames != 7)))
        problem = $sformatf("%0d TOP_ID reads served in %0d frames, the last burst %0d words long, where the six later reads must be served back to back",
                            served, frames, last_length);
      if (problem != "")
        fail($sformatf("rst_ring_n: %s (frames whose header comes from the 5th ring cycle after the release must be served, an earlier one dropped whole or served)",
                       problem));
      else if (served == 7)
        note("the early frame and the six later reads served");
      else
        note("the early frame dropped whole, the six later reads served");
      ring_frames_header.delete();
      ring_frames_data.delete();
      ring_frames_time.delete();
      ring_tolerate = 0;
    end

    // Leave the ring framed for whatever follows
    ring_tolerate = 1;
    ring_reset(ring_reset_min_ns());
    repeat (20) @(negedge clk_ring);
    ring_frames_header.delete();
    ring_frames_data.delete();
    ring_frames_time.delete();
    ring_tolerate = 0;
    expect_register(8, 'h00, 'hFFFF, 'hF6C0, "TOP_ID after the framing cases");
  endtask

  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] previous;
    bit [15:0] low;
    bit [15:0] high;
    bit done;
    bit lost;
    int accepted_low;
    real issued;
    int unlisted_lane [6] = '{'h09, 'h0B, 'h11, 'h21, 'h41, 'h81};
    int unlisted_top [6] = '{'h06, 'h07, 'h08, 'h20, 'h40, 'h80};
    skp_interval = 16;
    tx_explicit_chance = 0.3;
    set_weights(30, 40, 20, 5, 5, 0, 0, 0, 0);
    set_skews(0, 3, 0);
    latency_enforce = 1;
    tx_budget = 20;
    start_link();

    note("identification and unlisted addresses");
    expect_register(8, 'h00, 'hFFFF, 'hF6C0, "TOP_ID");
    for (int lane = 0; lane < 8; lane++) expect_register(lane, 'h00, 'h0007, lane, "LANE_ID");
    expect_register(8, 'h01, 'hFFFF, 'h0100, "RENAK_TIMEOUT reset value");
    expect_register(8, 'h02, 'h00FF, 'h0A, "DESKEW_TIMEOUT reset value");
    expect_register(8, 'h3F, 'hFFFF, 0, "unlisted top address");
    expect_register(5, 'h20, 'hFFFF, 0, "unlisted lane address");

    // Each of these differs from a register that reads nonzero in one address bit
    foreach (unlisted_lane[k])
      for (int lane = 0; lane < 8; lane++)
        expect_register(lane, unlisted_lane[k], 'hFFFF, 0, "unlisted lane address");
    foreach (unlisted_top[k])
      expect_register(8, unlisted_top[k], 'hFFFF, 0, "unlisted top address");
    ring_access(1, 8, 'h00, 16'h1234, done, value, lost);
    if (lost || !done) fail("write to read-only TOP_ID did not come back with done set");
    expect_register(8, 'h00, 'hFFFF, 'hF6C0, "TOP_ID after a write");
    ring_access(0, 12, 'h00, 0, done, value, lost);
    if (lost || done) fail("read of node 12 did not come back with done clear");

    note("control writes during traffic, read back");
    tx_budget += 1400;
    for (int k = 0; k < 8; k++) begin
      value = 16'(rand32());
      if (value < 16'h0400) value = value | 16'h0400;
      set_renak(value);
      value = 16'(rand_range(12, 255));
      ring_write(8, 'h02, value);
      expect_register(8, 'h02, 'h00FF, value, "DESKEW_TIMEOUT");
      ring_write(k, 'h02, 16'hFFFE);
      expect_register(k, 'h02, 'h0001, 0, "LANE_CONTROL");
    end

    note("back-to-back writes to one node");
    @(negedge clk_ring);
    ring_send(1, 8, 'h01, 16'h7777);
    ring_send(1, 8, 'h01, 16'h8888);
    ring_collect(1, 8, 'h01, done, value, lost);
    if (lost || !done) fail("first of two back-to-back writes was not served");
    ring_collect(1, 8, 'h01, done, value, lost);
    if (lost || done) fail("second of two back-to-back writes was served while the first was crossing");
    repeat (20) @(negedge clk_ring);
    expect_register(8, 'h01, 'hFFFF, 'h7777, "RENAK_TIMEOUT after back-to-back writes");
    set_renak('hFFFF);

    note("counter reads under a burst of events");
    previous = 0;
    for (int k = 0; k < 40; k++) begin
      accepted_low = rel_next;
      issued = $realtime;
      ring_read(8, 'h10, value);
      // Accepted flits are released within a few clk_dec cycles and acked before that
      if (int'(value) < accepted_low - 60 || int'(value) > last_ack + 1 + 4)
        fail($sformatf("FLITS_ACCEPTED reads %0d, outside %0d to %0d", value, accepted_low - 60, last_ack + 5));
      if (value < previous) fail($sformatf("FLITS_ACCEPTED went back from %0d to %0d", previous, value));
      previous = value;
      ring_read(3, 'h03, low);
      if (int'(low) > exp_skp[3] || int'(low) < exp_skp[3] - 6)
        fail($sformatf("SKP_COUNT of lane 3 reads %0d, bench sent %0d", low, exp_skp[3]));
    end
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "ring traffic");
    check_counters("ring traffic", 1);

    note("back-to-back LANE_CONTROL writes on every lane");
    pause_stream(60.0);
    for (int lane = 0; lane < 8; lane++) begin
      @(negedge clk_ring);
      ring_send(1, lane, 'h02, 16'h0001);
      ring_send(1, lane, 'h02, 16'h0000);
      ring_collect(1, lane, 'h02, done, value, lost);
      if (lost || !done) fail($sformatf("first of two back-to-back LANE_CONTROL writes to lane %0d was not served", lane));
      ring_collect(1, lane, 'h02, done, value, lost);
      if (lost || done)
        fail($sformatf("second of two back-to-back LANE_CONTROL writes to lane %0d was served while the first was crossing", lane));
      repeat (20) @(negedge clk_ring);
      expect_register(lane, 'h02, 'h0001, 1, "LANE_CONTROL after back-to-back writes");
      ring_write(lane, 'h02, 0);
      expect_register(lane, 'h02, 'h0001, 0, "LANE_CONTROL cleared");
    end

    note("control read back while its write crosses, on every node");
    for (int node = 0; node < 9; node++) begin
      if (node < 8) sweep_read_after_write(node, 'h02, 'h0001, 16'h0001, 16'h0000);
      else sweep_read_after_write(node, 'h01, 'hFFFF, 16'h1357, 16'h2468);
    end

    note("second control write at rising gaps after the first, on every node");
    for (int node = 0; node < 9; node++) begin
      if (node < 8) sweep_second_write(node, 'h02, 'h0001, 16'h0001, 16'h0000);
      else sweep_second_write(node, 'h01, 'hFFFF, 16'h1234, 16'h4321);
      ring_write(node, node < 8 ? 'h02 : 'h01, node < 8 ? 16'h0000 : 16'hFFFF);
      expect_register(node, node < 8 ? 'h02 : 'h01, node < 8 ? 'h0001 : 'hFFFF, node < 8 ? 0 : 'hFFFF,
                      "control written after the gap sweep");
    end

    // Disable descrambling on each half of the lanes in turn
    for (int round = 0; round < 2; round++) begin
      scramble_off = round == 0 ? 8'hA5 : 8'h5A;
      note($sformatf("LANE_CONTROL disables descrambling on lanes 0x%02h", scramble_off));
      pause_stream(60.0);
      for (int lane = 0; lane < 8; lane++) ring_write(lane, 'h02, 16'(scramble_off[lane]));
      for (int lane = 0; lane < 8; lane++)
        expect_register(lane, 'h02, 'h0001, int'(scramble_off[lane]), "LANE_CONTROL");
      send_flits(60);
      drain(3000.0, "descrambler off");
    end
    pause_stream(60.0);
    for (int lane = 0; lane < 8; lane++) ring_write(lane, 'h02, 0);
    scramble_off = 0;
    send_flits(100);
    drain(3000.0, "descrambler on");
    if (naks_taken != 0) fail("NAKs while switching the descrambler with the transmitter");

    // Take OS_DROPPED and SKP_COUNT past bit 14
    note("16,400 dropped ordered sets, each followed by a SKP, on every lane");
    pause_stream(20.0);
    os_burst = 16400;
    while (os_burst > 0) @(negedge clk_lane);
    send_flits(20);
    drain(3000.0, "after the ordered sets");
    print_latency();
    check_counters("ring", 1);

    case_ring_framing_after_reset();
  endtask

  task automatic test_sram();
    flit_t pattern;
    int base;
    skp_interval = 64;
    tx_explicit_chance = 0.5;
    set_weights(0, 1, 0, 0, 0, 0, 0, 0, 0);
    set_skews(0, 4, 0);
    latency_enforce = 1;
    start_link();

    // A flit and its complement in the same slot
    note("flit and its complement in slot 0, with corrections on read");
    for (int round = 0; round < 4; round++) begin
      pattern = random_payload(-1);
      if (round == 2) pattern = '0;
      payload_override[tx_next] = pattern;
      send_flits(1);
      drain(1000.0, "single flit");
      pause_stream(40.0);
      payload_override[tx_next] = ~pattern;
      send_flits(1);
      drain(1000.0, "complement");
      pause_stream(40.0);
    end
    set_renak('hFFFF);

    note("pairs of flits and their complements in slots 0 and 1");
    for (int round = 0; round < 3; round++) begin
      base = tx_next;
      payload_override[base] = random_payload(-1);
      payload_override[base + 1] = random_payload(-1);
      send_flits(2);
      drain(1000.0, "pair");
      pause_stream(40.0);
      payload_override[base + 2] = ~payload_override[base];
      payload_override[base + 3] = ~payload_override[base + 1];
      send_flits(2);
      drain(1000.0, "complement pair");
      pause_stream(40.0);
    end

    note("failed flit and its replay in the same slot");
    plan_copy(tx_next, 0, ERR_UNCORRECTABLE);
    send_flits(1);
    drain(1000.0, "replayed single flit");

    // Fill the hold buffer, then refill the same slots with complements
    note("hold buffer filled twice, second time with complements");
    set_weights(1, 1, 1, 0, 0, 0, 0, 0, 0);
    for (int round = 0; round < 2; round++) begin
      pause_stream(40.0);
      base = tx_next;
      for (int k = 0; k < 110; k++)
        payload_override[base + k] = round == 0 ? random_payload(-1) : ~payload_override[base + k - 110];
      plan_copy(base, 0, ERR_UNCORRECTABLE);
      nak_delay_for[base] = 400.0;
      send_flits(110);
      drain(3000.0, "full hold buffer");
      for (int k = 0; k < 110; k++)
        if (round == 1) payload_override.delete(base + k - 110);
    end

    note("first flit after rst_lane_n");
    lane_reset(lane_reset_min_ns());
    payload_override[0] = ~random_payload(-1);
    tx_budget = 40;
    start_link();
    while (tx_budget > 0) @(negedge clk_lane);
    drain(2000.0, "after reset");
    print_latency();
    check_counters("sram", 1);
  endtask

  // Hold acknak_ready low for longer than the 16-bit range of the re-NAK
  // timer while one flit is missing and its NAK waits behind an ack. The timer
  // must hold once it has reached RENAK_TIMEOUT, so the second NAK follows the
  // first as soon as the port runs again.
  task automatic case_renak_long_stall();
    int failed;
    int fires;
    real nak_times [$];
    real ready_time;
    real partner_timeout;
    note("acknak_ready low for 65,536 + 512 clk_dec cycles with one flit missing, RENAK_TIMEOUT 1024");
    pause_stream(60.0);
    set_renak(1024);
    set_weights(1, 0, 0, 0, 0, 0, 0, 0, 0);
    tx_explicit_chance = 1.0;

    // Keep the link partner's timer out of the stall, and let it ignore the first NAK
    partner_timeout = tx_replay_timeout_ns;
    tx_replay_timeout_ns = 1.0e9;
    fires = tx_timer_fires;
    failed = tx_next + 6;
    plan_copy(failed, 0, ERR_UNCORRECTABLE);
    nak_ignore[failed] = 1;

    // Send six good flits, the failing one and three more with the port stalled
    ready_mode = 1;
    send_flits(10);
    #(copy_start[failed] + real'(65536 + 512) * 4.0 * lane_period - $realtime);

    // Run the port again and collect the NAKs
    start_message_log();
    ready_mode = 0;
    ready_time = $realtime;
    repeat (32) @(negedge clk_dec_out);
    message_log_on = 0;
    foreach (message_log_number[k])
      if (message_log_nak[k] && message_log_number[k] == failed) nak_times.push_back(message_log_time[k]);
    if (nak_times.size() < 2)
      fail($sformatf("Re-NAK: flit %0d was NAKed %0d times in the 32 clk_dec cycles after a stall of 66,048 cycles, expected its NAK and the re-NAK of the timeout reached during the stall",
                     failed, nak_times.size()));
    else if (nak_times[1] - ready_time > 16.0 * 4.0 * lane_period)
      fail($sformatf("Re-NAK: the second NAK of flit %0d came %0.1f ns after acknak_ready rose, although RENAK_TIMEOUT had been reached during the stall",
                     failed, nak_times[1] - ready_time));
    else
      note($sformatf("NAKs of flit %0d at %0.1f and %0.1f ns after acknak_ready rose", failed,
                     nak_times[0] - ready_time, nak_times[1] - ready_time));
    drain(3000.0, "re-NAK after a long stall");
    tx_replay_timeout_ns = partner_timeout;
    if (tx_timer_fires != fires) fail("Re-NAK: the link partner's replay timer fired after the long stall");
  endtask

  task automatic test_backpressure();
    int first_number;
    int acks_before;
    int number;
    int first_ack;
    int nak_order [$];
    skp_interval = 64;
    tx_explicit_chance = 1.0;
    set_weights(50, 30, 20, 0, 0, 0, 0, 0, 0);
    set_skews(0, 5, 0);
    latency_enforce = 0;
    tx_budget = 60;
    start_link();
    set_renak('hFFFF);
    while (tx_budget > 0) @(negedge clk_lane);

    note("acknak_ready low for 500 ns with good traffic");
    tx_budget = 2000;
    tx_enable = 1;
    repeat (10) @(negedge clk_dec_out);
    ready_mode = 1;
    #(500.0);
    number = m_E - 1;
    message_log_number.delete();
    message_log_nak.delete();
    message_log_time.delete();
    message_log_on = 1;
    ready_mode = 0;
    repeat (4) @(negedge clk_dec_out);
    message_log_on = 0;
    if (message_log_number.size() < 2 || message_log_number[1] < number - 12)
      fail($sformatf("acks after the stall were not coalesced up to %0d", number - 12));
    else
      note($sformatf("first acks after the stall: %0d, %0d (accepted up to about %0d)",
                     message_log_number[0], message_log_number[1], number));
    tx_budget = 0;
    drain(3000.0, "stall with good traffic");

    note("acknak_ready low for 400 ns with three failed flits");
    tx_budget = 2000;
    tx_enable = 1;
    repeat (10) @(negedge clk_dec_out);
    first_number = tx_next;
    plan_copy(first_number + 10, 0, ERR_UNCORRECTABLE);
    plan_copy(first_number + 30, 0, ERR_BAD_CRC);
    plan_copy(first_number + 50, 0, ERR_UNCORRECTABLE);
    ready_mode = 1;
    #(400.0);
    message_log_number.delete();
    message_log_nak.delete();
    message_log_time.delete();
    message_log_on = 1;
    ready_mode = 0;
    repeat (8) @(negedge clk_dec_out);
    message_log_on = 0;
    foreach (message_log_number[k])
      if (message_log_nak[k]) nak_order.push_back(message_log_number[k]);
    if (nak_order.size() != 3 || nak_order[0] != first_number + 10 || nak_order[1] != first_number + 30 ||
        nak_order[2] != first_number + 50)
      fail($sformatf("NAKs after the stall are %p, expected %0d, %0d, %0d in that order",
                     nak_order, first_number + 10, first_number + 30, first_number + 50));
    begin
      bit ack_seen;
      ack_seen = 0;
      for (int k = 1; k < message_log_number.size(); k++) begin
        if (!message_log_nak[k]) ack_seen = 1;
        else if (ack_seen) fail("an ack was sent ahead of a NAK that was already due");
      end
    end
    tx_budget = 0;
    drain(3000.0, "stall with failures");
    expect_no_timer();
    check_counters("stalls", 1);

    note("random ready with random failures");
    set_renak(200);
    set_weights(40, 30, 10, 5, 5, 5, 3, 1, 1);
    tx_explicit_chance = 0.4;
    ready_mode = 2;
    ready_chance = 0.3;
    send_flits(800);
    send_clean_tail(4);
    ready_mode = 0;
    drain(6000.0, "random ready");
    check_counters("backpressure", 1);

    watchdog_ns = 900000.0;
    case_renak_long_stall();
  endtask

  task automatic test_random();
    int bursts;
    skp_interval = rand_range(20, 200);
    tx_explicit_chance = real'(rand_range(0, 10)) / 10.0;
    set_weights(rand_range(20, 50), rand_range(10, 40), rand_range(5, 20), rand_range(0, 10),
                rand_range(0, 10), rand_range(0, 6), rand_range(0, 4), rand_range(0, 2), rand_range(0, 2));
    set_skews(0, rand_range(0, 8), chance(0.5));
    latency_enforce = 0;
    tx_budget = 20;
    start_link();
    set_renak(rand_range(30, 300));
    bursts = 6;
    for (int k = 0; k < bursts; k++) begin
      note($sformatf("random burst %0d", k));
      ready_mode = chance(0.5) ? 2 : 0;
      ready_chance = real'(rand_range(2, 9)) / 10.0;
      if (chance(0.3)) nak_delay_for[tx_next + rand_range(0, 50)] = real'(rand_range(10, 300));
      if (chance(0.3)) go_back_for[tx_next + rand_range(0, 50)] = 1;
      if (chance(0.3)) os_request = 1;
      send_flits(rand_range(100, 300));
      if (chance(0.3)) begin
        ready_mode = 0;
        pause_stream(real'(rand_range(20, 200)));
        set_skews(0, rand_range(0, 8), chance(0.5));
      end
    end
    send_clean_tail(4);
    ready_mode = 0;
    drain(10000.0, "random");
    check_counters("random", 1);
  endtask

  // ---------------------------------------------------------------------------
  // Power-up

  // Traffic settings for the first flits after power-up
  task automatic power_up_traffic();
    skp_interval = 32;
    tx_explicit_chance = 0.5;
    set_weights(50, 30, 10, 5, 5, 0, 0, 0, 0);
    set_skews(0, 6, 1);
  endtask

  // Release rst_lane_n at its minimum length with clk_ring stopped, start
  // traffic, then start clk_ring and hold rst_ring_n once it runs
  task automatic power_up_ring_late();
    #(lane_reset_min_ns() + 0.3);
    rst_lane_n = 1;
    lane_rise_time = $realtime;
    power_up_traffic();
    tx_budget = 200;
    fork
      start_link();
    join_none
    repeat (ring_start_cycles) @(posedge clk_lane);
    #(0.2 * lane_period);
    note($sformatf("clk_ring starts %0d clk_lane cycles after rst_lane_n rose, rst_ring_n held for %0d clk_ring cycles",
                   ring_start_cycles, ring_reset_cycles));
    ring_clock_enable = 1;
    ring_fall_time = $realtime;
    repeat (ring_reset_cycles) @(posedge clk_ring);
    #(0.3);
    rst_ring_n = 1;
    ring_rise_time = $realtime;
    clock_checks_on = 1;
  endtask

  // Every control must hold its reset value, over the ring and in the
  // datapath, until a ring write is served
  task automatic case_power_up_controls();
    note("controls after power-up, before any ring write");
    want(8, 'h01, 'hFFFF, RENAK_TIMEOUT_RESET, "RENAK_TIMEOUT after power-up, before any write");
    want(8, 'h02, 'h00FF, DESKEW_TIMEOUT_RESET, "DESKEW_TIMEOUT after power-up, before any write");
    for (int lane = 0; lane < 8; lane++)
      want(lane, 'h02, 'h0001, 0, "LANE_CONTROL after power-up, before any write");
    run_checks();

    // Run traffic through every lane's descrambler
    if (tx_next == 0 && tx_budget == 0) begin
      power_up_traffic();
      tx_budget = 60;
      start_link();
    end
    while (tx_budget > 0) @(negedge clk_lane);
    drain(3000.0, "traffic after power-up");
    if (naks_taken != 0)
      fail($sformatf("%0d NAKs after power-up with no failed flit sent: a control is not at its reset value in the datapath",
                     naks_taken));
    check_counters("after power-up", 1);

    // Show that the datapath uses the reset values, unless the link is
    // already stuck, where these would wait for the watchdog
    if (rel_next == tx_next && tx_acked == tx_next - 1) begin
      check_renak_in_use(RENAK_TIMEOUT_RESET, "after power-up");
      check_deskew_in_use(DESKEW_TIMEOUT_RESET, "after power-up");
    end

    // Write every control with its reset value and start the run from flit
    // 0, so that a control that came up wrong does not carry into the run
    set_renak(RENAK_TIMEOUT_RESET);
    ring_write(8, 'h02, DESKEW_TIMEOUT_RESET);
    for (int lane = 0; lane < 8; lane++) ring_write(lane, 'h02, 16'h0000);
    lane_reset(lane_reset_min_ns());
    repeat (LANE_START_CYCLE + 8) @(negedge clk_lane);

    // Restart the count of link partner timer replays, which the run's own checks read
    tx_timer_fires = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    errors = 0;
    watchdog_ns = 400000.0;
    lane_fall_time = 0.0;
    lane_rise_time = 1.0e12;
    ring_fall_time = 0.0;
    ring_rise_time = 1.0e12;
    cycles_since_rise = 0;
    clock_checks_on = 0;
    stream_cycle = 0;
    lane_cycles = 0;
    block_left = 0;
    block_pos = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_skew[lane] = 0;
      for (int k = 0; k < HISTORY; k++) begin
        history_data[lane][k] = 0;
        history_flags[lane][k] = 0;
      end
    end
    max_skew = 0;
    tx_outstanding_limit = 200;
    tx_explicit_chance = 0.3;
    tx_replay_timeout_ns = 3000.0;
    tx_timer_fires = 0;
    tx_timer_time = 0.0;
    idle_words = 0;
    go_back_count = 0;
    skp_interval = 64;
    skp_interval_max = 0;
    skp_corrupt_word = 3;
    skp_corrupt_byte = 7;
    count_skp = 1;
    unknown_phase = 0;
    copies_total = 0;
    for (int r = 0; r < 11; r++) recipe_weight[r] = 0;
    recipe_weight[ERR_NONE] = 1;
    last_nak_launch = -1.0e9;
    prior_nak_launch = -1.0e9;
    inject_skp = 0;
    last_ready_low = -1.0e9;
    last_dec_rise = 0.0;
    ready_mode = 0;
    ready_chance = 1.0;
    worst_latency = 0.0;
    latency_count = 0;
    worst_nak_latency = 0.0;
    nak_latency_count = 0;
    latency_enforce = 0;
    watch_number = -1;
    message_log_on = 0;
    trace_messages = $test$plusargs("trace_messages");
    last_flit_rise = -1.0;
    last_dec_rise_check = -1.0;
    ring_word_pending = 0;
    ring_tolerate = 1;
    rst_lane_n = 0;
    rst_ring_n = 0;
    pipe_rx_data = 0;
    pipe_rx_valid = 0;
    pipe_rx_start_block = 0;
    pipe_rx_ordered_set = 0;
    acknak_ready = 1;
    ring_in_data = 0;
    ring_in_valid = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    init_tables();
    clear_link_state();
    #0;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk_lane %0.3f ns, clk_ring %0.3f ns", test_name, seed, lane_period, ring_period));
    if (!check_crc_reference()) fail("bench CRC-64 does not give the ECMA-182 check value");

    // Power-on reset of both domains, at the minimum lengths together in the
    // resets run and with +power_up_check, or with clk_ring started late
    // after rst_lane_n with +ring_start
    if (ring_start_cycles >= 0) begin
      power_up_ring_late();
    end else if (test_name == "resets" || power_up_check) begin
      fork
        begin
          #(lane_reset_min_ns() + 0.3);
          rst_lane_n = 1;
          lane_rise_time = $realtime;
        end
        begin
          #(ring_phase + ring_reset_min_ns());
          rst_ring_n = 1;
          ring_rise_time = $realtime;
        end
      join
      clock_checks_on = 1;
    end else begin
      #(12.0 * ring_period);
      rst_ring_n = 1;
      ring_rise_time = $realtime;
      clock_checks_on = 1;
      #(30.0 * lane_period);
      rst_lane_n = 1;
      lane_rise_time = $realtime;
    end
    // Drop frames seen before the ring left reset. From a random start the
    // ring output can carry a stale frame for the first edges of reset.
    wait_ring_cycles_after_rise(2);
    ring_frames_header.delete();
    ring_frames_data.delete();
    ring_frames_time.delete();
    ring_tolerate = 0;
    if (power_up_check) case_power_up_controls();

    case (test_name)
      "workload": test_workload();
      "positions": test_positions();
      "errors": test_errors();
      "replay": test_replay();
      "skew": test_skew();
      "resets": test_resets();
      "control_reset": test_control_reset();
      "ring": test_ring();
      "sram": test_sram();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", lane_cycles);
    note($sformatf("%0d flit copies sent, %0d NAKs taken, %0d link partner timer replays",
                   copies_total, naks_taken, tx_timer_fires));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  end

  // Stop a run that hangs
  initial begin
    #1;
    while ($realtime < watchdog_ns) #(1000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  end

endmodule
