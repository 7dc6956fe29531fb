// Chasm-FRX top level
module chasm_frx (
  input  logic          clk_lane,
  input  logic          rst_lane_n,

  input  logic [511:0]  pipe_rx_data,
  input  logic [7:0]    pipe_rx_valid,
  input  logic [7:0]    pipe_rx_start_block,
  input  logic [7:0]    pipe_rx_ordered_set,

  output logic [1023:0] flit_data,
  output logic          flit_valid,
  output logic          flit_half,
  output logic          clk_flit_out,

  output logic [15:0]   acknak_data,
  output logic          acknak_valid,
  input  logic          acknak_ready,
  output logic          clk_dec_out,

  input  logic          clk_ring,
  input  logic          rst_ring_n,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_valid,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_valid,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  localparam int REGIONS = 14;
  localparam int WEST_STACK = 8;
  localparam int EAST_STACK = 9;
  localparam int ASSEMBLY = 10;
  localparam int DECISION = 11;
  localparam int FLIT_OUTPUT = 12;
  localparam int ACKNAK = 13;

  logic [REGIONS-1:0][4:0] clock_copy;
  logic                 ring_request;

  logic [7:0]           site_clk_lane;
  logic [7:0]           site_clk_flit;
  logic [7:0]           site_rst_lane;
  logic [7:0]           site_rst_flit;
  logic [7:0]           site_rst_ring;

  logic                 west_clk_lane;
  logic                 west_clk_flit;
  logic                 west_clk_dec;
  logic                 west_rst_lane;
  logic                 west_rst_flit;
  logic                 west_rst_dec;
  logic [1:0]           west_phase;

  logic                 east_clk_lane;
  logic                 east_clk_flit;
  logic                 east_clk_dec;
  logic                 east_rst_lane;
  logic                 east_rst_flit;
  logic                 east_rst_dec;
  logic [1:0]           east_phase;

  logic                 assembly_clk_flit;
  logic                 assembly_clk_dec;
  logic                 assembly_rst_flit;
  logic                 assembly_rst_dec;

  logic                 decision_clk_lane;
  logic                 decision_clk_flit;
  logic                 decision_clk_dec;
  logic                 decision_rst_lane;
  logic                 decision_rst_flit;
  logic                 decision_rst_dec;
  logic                 decision_rst_ring;
  logic [1:0]           decision_phase;

  logic                 output_clk_flit;
  logic                 output_clk_dec;
  logic                 output_rst_flit;
  logic                 output_rst_dec;
  logic [1:0]           output_phase;

  logic                 acknak_clk_dec;
  logic                 acknak_rst_dec;

  logic [1023:0]        lane_data;
  logic [383:0]         lane_syndrome;
  logic [511:0]         lane_crc;
  logic [7:0]           lane_valid;
  logic [7:0]           lane_half;
  logic [7:0]           lane_skp_seen;
  logic [7:0]           lane_skp_lost;
  logic [7:0]           deskew_start;
  logic [7:0][15:0]     ring_lane_data;
  logic [7:0]           ring_lane_valid;

  logic [7:0]           deskew_timeout;
  logic [7:0]           deskew_missing;
  logic [15:0]          deskew_timeouts;

  logic [6:0]           alloc_slot;
  logic [6:0]           alloc_next_taken;
  logic [6:0]           alloc_next_kept;
  logic [1023:0]        boundary_data;
  logic                 combined_valid;
  logic [23:0]          combined_syndrome0;
  logic [23:0]          combined_syndrome1;
  logic [63:0]          combined_remainder;
  logic [1:0]           raw_command;
  logic [9:0]           raw_sequence;
  logic                 combined_framing;
  logic [6:0]           combined_slot;

  logic                 result_valid;
  logic [6:0]           result_slot;
  logic                 result_pass;
  logic                 result_fec_fail;
  logic                 result_crc_fail;
  logic                 result_framing;
  logic                 result_corrected;
  logic [44:0]          result_correction;
  logic [1:0]           result_command;
  logic [9:0]           result_sequence;

  logic [15:0]          renak_timeout;
  logic                 accept;
  logic [7:0]           accept_number;
  logic [7:0]           lookup_number;
  logic [6:0]           lookup_slot;
  logic [44:0]          lookup_correction;
  logic                 release_next;
  logic                 release_valid;
  logic [6:0]           release_slot;
  logic [44:0]          release_correction;
  logic                 nak_request;
  logic [9:0]           nak_number;
  logic                 nak_taken;
  logic                 ack_waiting;
  logic                 ack_loaded;
  logic [9:0]           expected;
  logic                 ack_request;
  logic                 known;
  logic                 missing_any;
  logic [7:0]           occupancy;
  logic [15:0]          flits_accepted;
  logic [15:0]          flits_corrected;
  logic [15:0]          fec_fails;
  logic [15:0]          crc_fails;
  logic [15:0]          duplicates;
  logic [15:0]          cap_discards;
  logic [15:0]          framing_errors;
  logic [15:0]          unnumbered;
  logic [15:0]          naks_sent;

  // Clock entry and reset sequencing
  frx_clock_entry #(.REGIONS(REGIONS)) u_clock_entry (
    .clk_lane     (clk_lane),
    .clk_ring     (clk_ring),
    .rst_lane_n   (rst_lane_n),
    .rst_ring_n   (rst_ring_n),
    .test_mode    (test_mode),
    .copy         (clock_copy),
    .ring_request (ring_request)
  );

  // Lane sites, one region beside each lane's clock pins
  frx_clock_region u_clock_lane0 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[0]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[0]),
    .flit_clock     (site_clk_flit[0]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[0]),
    .rst_flit       (site_rst_flit[0]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[0])
  );

  frx_clock_region u_clock_lane1 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[1]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[1]),
    .flit_clock     (site_clk_flit[1]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[1]),
    .rst_flit       (site_rst_flit[1]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[1])
  );

  frx_clock_region u_clock_lane2 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[2]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[2]),
    .flit_clock     (site_clk_flit[2]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[2]),
    .rst_flit       (site_rst_flit[2]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[2])
  );

  frx_clock_region u_clock_lane3 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[3]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[3]),
    .flit_clock     (site_clk_flit[3]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[3]),
    .rst_flit       (site_rst_flit[3]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[3])
  );

  frx_clock_region u_clock_lane4 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[4]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[4]),
    .flit_clock     (site_clk_flit[4]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[4]),
    .rst_flit       (site_rst_flit[4]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[4])
  );

  frx_clock_region u_clock_lane5 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[5]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[5]),
    .flit_clock     (site_clk_flit[5]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[5]),
    .rst_flit       (site_rst_flit[5]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[5])
  );

  frx_clock_region u_clock_lane6 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[6]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[6]),
    .flit_clock     (site_clk_flit[6]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[6]),
    .rst_flit       (site_rst_flit[6]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[6])
  );

  frx_clock_region u_clock_lane7 (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[7]),
    .ring_request   (ring_request),
    .lane_clock     (site_clk_lane[7]),
    .flit_clock     (site_clk_flit[7]),
    .dec_clock      (),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (site_rst_lane[7]),
    .rst_flit       (site_rst_flit[7]),
    .rst_dec        (),
    .rst_ring       (site_rst_ring[7])
  );

  // Regions of the centre column, the stacks and the east strip
  frx_clock_region u_clock_west_stack (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[WEST_STACK]),
    .ring_request   (ring_request),
    .lane_clock     (west_clk_lane),
    .flit_clock     (west_clk_flit),
    .dec_clock      (west_clk_dec),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (west_phase),
    .rst_lane       (west_rst_lane),
    .rst_flit       (west_rst_flit),
    .rst_dec        (west_rst_dec),
    .rst_ring       ()
  );

  frx_clock_region u_clock_east_stack (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[EAST_STACK]),
    .ring_request   (ring_request),
    .lane_clock     (east_clk_lane),
    .flit_clock     (east_clk_flit),
    .dec_clock      (east_clk_dec),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (east_phase),
    .rst_lane       (east_rst_lane),
    .rst_flit       (east_rst_flit),
    .rst_dec        (east_rst_dec),
    .rst_ring       ()
  );

  frx_clock_region u_clock_assembly (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[ASSEMBLY]),
    .ring_request   (ring_request),
    .lane_clock     (),
    .flit_clock     (assembly_clk_flit),
    .dec_clock      (assembly_clk_dec),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (),
    .rst_lane       (),
    .rst_flit       (assembly_rst_flit),
    .rst_dec        (assembly_rst_dec),
    .rst_ring       ()
  );

  frx_clock_region u_clock_decision (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[DECISION]),
    .ring_request   (ring_request),
    .lane_clock     (decision_clk_lane),
    .flit_clock     (decision_clk_flit),
    .dec_clock      (decision_clk_dec),
    .flit_out_clock (),
    .dec_out_clock  (),
    .phase          (decision_phase),
    .rst_lane       (decision_rst_lane),
    .rst_flit       (decision_rst_flit),
    .rst_dec        (decision_rst_dec),
    .rst_ring       (decision_rst_ring)
  );

  frx_clock_region u_clock_flit_output (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[FLIT_OUTPUT]),
    .ring_request   (ring_request),
    .lane_clock     (),
    .flit_clock     (output_clk_flit),
    .dec_clock      (output_clk_dec),
    .flit_out_clock (clk_flit_out),
    .dec_out_clock  (),
    .phase          (output_phase),
    .rst_lane       (),
    .rst_flit       (output_rst_flit),
    .rst_dec        (output_rst_dec),
    .rst_ring       ()
  );

  frx_clock_region u_clock_acknak (
    .clk_lane       (clk_lane),
    .clk_ring       (clk_ring),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (test_mode),
    .copy           (clock_copy[ACKNAK]),
    .ring_request   (ring_request),
    .lane_clock     (),
    .flit_clock     (),
    .dec_clock      (acknak_clk_dec),
    .flit_out_clock (),
    .dec_out_clock  (clk_dec_out),
    .phase          (),
    .rst_lane       (),
    .rst_flit       (),
    .rst_dec        (acknak_rst_dec),
    .rst_ring       ()
  );

  // Lanes, chained on the ring from west to east
  frx_lane u_lane0 (
    .pipe_rx_data        (pipe_rx_data[63:0]),
    .pipe_rx_valid       (pipe_rx_valid[0]),
    .pipe_rx_start_block (pipe_rx_start_block[0]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[0]),
    .lane_index          (3'd0),
    .lane_data           (lane_data[127:0]),
    .lane_syndrome       (lane_syndrome[47:0]),
    .lane_crc            (lane_crc[63:0]),
    .lane_valid          (lane_valid[0]),
    .lane_half           (lane_half[0]),
    .lane_skp_seen       (lane_skp_seen[0]),
    .lane_skp_lost       (lane_skp_lost[0]),
    .deskew_start        (deskew_start[0]),
    .clk_lane            (site_clk_lane[0]),
    .clk_flit            (site_clk_flit[0]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[0]),
    .rst_flit            (site_rst_flit[0]),
    .rst_ring            (site_rst_ring[0]),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_lane_data[0]),
    .ring_out_valid      (ring_lane_valid[0]),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  frx_lane u_lane1 (
    .pipe_rx_data        (pipe_rx_data[127:64]),
    .pipe_rx_valid       (pipe_rx_valid[1]),
    .pipe_rx_start_block (pipe_rx_start_block[1]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[1]),
    .lane_index          (3'd1),
    .lane_data           (lane_data[255:128]),
    .lane_syndrome       (lane_syndrome[95:48]),
    .lane_crc            (lane_crc[127:64]),
    .lane_valid          (lane_valid[1]),
    .lane_half           (lane_half[1]),
    .lane_skp_seen       (lane_skp_seen[1]),
    .lane_skp_lost       (lane_skp_lost[1]),
    .deskew_start        (deskew_start[1]),
    .clk_lane            (site_clk_lane[1]),
    .clk_flit            (site_clk_flit[1]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[1]),
    .rst_flit            (site_rst_flit[1]),
    .rst_ring            (site_rst_ring[1]),
    .ring_in_data        (ring_lane_data[0]),
    .ring_in_valid       (ring_lane_valid[0]),
    .ring_out_data       (ring_lane_data[1]),
    .ring_out_valid      (ring_lane_valid[1]),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  frx_lane u_lane2 (
    .pipe_rx_data        (pipe_rx_data[191:128]),
    .pipe_rx_valid       (pipe_rx_valid[2]),
    .pipe_rx_start_block (pipe_rx_start_block[2]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[2]),
    .lane_index          (3'd2),
    .lane_data           (lane_data[383:256]),
    .lane_syndrome       (lane_syndrome[143:96]),
    .lane_crc            (lane_crc[191:128]),
    .lane_valid          (lane_valid[2]),
    .lane_half           (lane_half[2]),
    .lane_skp_seen       (lane_skp_seen[2]),
    .lane_skp_lost       (lane_skp_lost[2]),
    .deskew_start        (deskew_start[2]),
    .clk_lane            (site_clk_lane[2]),
    .clk_flit            (site_clk_flit[2]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[2]),
    .rst_flit            (site_rst_flit[2]),
    .rst_ring            (site_rst_ring[2]),
    .ring_in_data        (ring_lane_data[1]),
    .ring_in_valid       (ring_lane_valid[1]),
    .ring_out_data       (ring_lane_data[2]),
    .ring_out_valid      (ring_lane_valid[2]),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  frx_lane u_lane3 (
    .pipe_rx_data        (pipe_rx_data[255:192]),
    .pipe_rx_valid       (pipe_rx_valid[3]),
    .pipe_rx_start_block (pipe_rx_start_block[3]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[3]),
    .lane_index          (3'd3),
    .lane_data           (lane_data[511:384]),
    .lane_syndrome       (lane_syndrome[191:144]),
    .lane_crc            (lane_crc[255:192]),
    .lane_valid          (lane_valid[3]),
    .lane_half           (lane_half[3]),
    .lane_skp_seen       (lane_skp_seen[3]),
    .lane_skp_lost       (lane_skp_lost[3]),
    .deskew_start        (deskew_start[3]),
    .clk_lane            (site_clk_lane[3]),
    .clk_flit            (site_clk_flit[3]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[3]),
    .rst_flit            (site_rst_flit[3]),
    .rst_ring            (site_rst_ring[3]),
    .ring_in_data        (ring_lane_data[2]),
    .ring_in_valid       (ring_lane_valid[2]),
    .ring_out_data       (ring_lane_data[3]),
    .ring_out_valid      (ring_lane_valid[3]),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  frx_lane u_lane4 (
    .pipe_rx_data        (pipe_rx_data[319:256]),
    .pipe_rx_valid       (pipe_rx_valid[4]),
    .pipe_rx_start_block (pipe_rx_start_block[4]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[4]),
    .lane_index          (3'd4),
    .lane_data           (lane_data[639:512]),
    .lane_syndrome       (lane_syndrome[239:192]),
    .lane_crc            (lane_crc[319:256]),
    .lane_valid          (lane_valid[4]),
    .lane_half           (lane_half[4]),
    .lane_skp_seen       (lane_skp_seen[4]),
    .lane_skp_lost       (lane_skp_lost[4]),
    .deskew_start        (deskew_start[4]),
    .clk_lane            (site_clk_lane[4]),
    .clk_flit            (site_clk_flit[4]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[4]),
    .rst_flit            (site_rst_flit[4]),
    .rst_ring            (site_rst_ring[4]),
    .ring_in_data        (ring_lane_data[3]),
    .ring_in_valid       (ring_lane_valid[3]),
    .ring_out_data       (ring_lane_data[4]),
    .ring_out_valid      (ring_lane_valid[4]),
    .scan_in             (scan_in[9:8]),
    .scan_out            (scan_out[9:8]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  frx_lane u_lane5 (
    .pipe_rx_data        (pipe_rx_data[383:320]),
    .pipe_rx_valid       (pipe_rx_valid[5]),
    .pipe_rx_start_block (pipe_rx_start_block[5]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[5]),
    .lane_index          (3'd5),
    .lane_data           (lane_data[767:640]),
    .lane_syndrome       (lane_syndrome[287:240]),
    .lane_crc            (lane_crc[383:320]),
    .lane_valid          (lane_valid[5]),
    .lane_half           (lane_half[5]),
    .lane_skp_seen       (lane_skp_seen[5]),
    .lane_skp_lost       (lane_skp_lost[5]),
    .deskew_start        (deskew_start[5]),
    .clk_lane            (site_clk_lane[5]),
    .clk_flit            (site_clk_flit[5]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[5]),
    .rst_flit            (site_rst_flit[5]),
    .rst_ring            (site_rst_ring[5]),
    .ring_in_data        (ring_lane_data[4]),
    .ring_in_valid       (ring_lane_valid[4]),
    .ring_out_data       (ring_lane_data[5]),
    .ring_out_valid      (ring_lane_valid[5]),
    .scan_in             (scan_in[11:10]),
    .scan_out            (scan_out[11:10]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  frx_lane u_lane6 (
    .pipe_rx_data        (pipe_rx_data[447:384]),
    .pipe_rx_valid       (pipe_rx_valid[6]),
    .pipe_rx_start_block (pipe_rx_start_block[6]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[6]),
    .lane_index          (3'd6),
    .lane_data           (lane_data[895:768]),
    .lane_syndrome       (lane_syndrome[335:288]),
    .lane_crc            (lane_crc[447:384]),
    .lane_valid          (lane_valid[6]),
    .lane_half           (lane_half[6]),
    .lane_skp_seen       (lane_skp_seen[6]),
    .lane_skp_lost       (lane_skp_lost[6]),
    .deskew_start        (deskew_start[6]),
    .clk_lane            (site_clk_lane[6]),
    .clk_flit            (site_clk_flit[6]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[6]),
    .rst_flit            (site_rst_flit[6]),
    .rst_ring            (site_rst_ring[6]),
    .ring_in_data        (ring_lane_data[5]),
    .ring_in_valid       (ring_lane_valid[5]),
    .ring_out_data       (ring_lane_data[6]),
    .ring_out_valid      (ring_lane_valid[6]),
    .scan_in             (scan_in[13:12]),
    .scan_out            (scan_out[13:12]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  frx_lane u_lane7 (
    .pipe_rx_data        (pipe_rx_data[511:448]),
    .pipe_rx_valid       (pipe_rx_valid[7]),
    .pipe_rx_start_block (pipe_rx_start_block[7]),
    .pipe_rx_ordered_set (pipe_rx_ordered_set[7]),
    .lane_index          (3'd7),
    .lane_data           (lane_data[1023:896]),
    .lane_syndrome       (lane_syndrome[383:336]),
    .lane_crc            (lane_crc[511:448]),
    .lane_valid          (lane_valid[7]),
    .lane_half           (lane_half[7]),
    .lane_skp_seen       (lane_skp_seen[7]),
    .lane_skp_lost       (lane_skp_lost[7]),
    .deskew_start        (deskew_start[7]),
    .clk_lane            (site_clk_lane[7]),
    .clk_flit            (site_clk_flit[7]),
    .clk_ring            (clk_ring),
    .rst_lane            (site_rst_lane[7]),
    .rst_flit            (site_rst_flit[7]),
    .rst_ring            (site_rst_ring[7]),
    .ring_in_data        (ring_lane_data[6]),
    .ring_in_valid       (ring_lane_valid[6]),
    .ring_out_data       (ring_lane_data[7]),
    .ring_out_valid      (ring_lane_valid[7]),
    .scan_in             (scan_in[15:14]),
    .scan_out            (scan_out[15:14]),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  // Top scan chains are stitched after synthesis
  assign scan_out[23:16] = 8'h00;

  // Deskew loop
  frx_deskew_control u_deskew_control (
    .clk_lane          (decision_clk_lane),
    .rst_lane          (decision_rst_lane),
    .phase             (decision_phase),
    .site_clk_lane     (site_clk_lane),
    .site_rst_lane     (site_rst_lane),
    .lane_skp_seen     (lane_skp_seen),
    .lane_skp_lost     (lane_skp_lost),
    .deskew_timeout    (deskew_timeout),
    .deskew_start_lane (deskew_start),
    .deskew_missing    (deskew_missing),
    .deskew_timeouts   (deskew_timeouts)
  );

  // Assembly and check
  frx_flit_assembly u_flit_assembly (
    .clk_flit           (assembly_clk_flit),
    .clk_dec            (assembly_clk_dec),
    .rst_flit           (assembly_rst_flit),
    .rst_dec            (assembly_rst_dec),
    .lane_data          (lane_data),
    .lane_syndrome      (lane_syndrome),
    .lane_crc           (lane_crc),
    .lane_valid         (lane_valid),
    .lane_half          (lane_half),
    .alloc_slot         (alloc_slot),
    .boundary_data      (boundary_data),
    .combined_valid     (combined_valid),
    .combined_syndrome0 (combined_syndrome0),
    .combined_syndrome1 (combined_syndrome1),
    .combined_remainder (combined_remainder),
    .raw_command        (raw_command),
    .raw_sequence       (raw_sequence),
    .combined_framing   (combined_framing),
    .combined_slot      (combined_slot)
  );

  frx_flit_check u_flit_check (
    .clk_dec            (decision_clk_dec),
    .rst_dec            (decision_rst_dec),
    .combined_valid     (combined_valid),
    .combined_syndrome0 (combined_syndrome0),
    .combined_syndrome1 (combined_syndrome1),
    .combined_remainder (combined_remainder),
    .raw_command        (raw_command),
    .raw_sequence       (raw_sequence),
    .combined_framing   (combined_framing),
    .combined_slot      (combined_slot),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_pass        (result_pass),
    .result_fec_fail    (result_fec_fail),
    .result_crc_fail    (result_crc_fail),
    .result_framing     (result_framing),
    .result_corrected   (result_corrected),
    .result_correction  (result_correction),
    .result_command     (result_command),
    .result_sequence    (result_sequence)
  );

  // Decision, slot table and ack/NAK port
  frx_decision u_decision (
    .clk_dec            (decision_clk_dec),
    .rst_dec            (decision_rst_dec),
    .result_valid       (result_valid),
    .result_pass        (result_pass),
    .result_fec_fail    (result_fec_fail),
    .result_crc_fail    (result_crc_fail),
    .result_framing     (result_framing),
    .result_corrected   (result_corrected),
    .result_command     (result_command),
    .result_sequence    (result_sequence),
    .renak_timeout      (renak_timeout),
    .accept             (accept),
    .accept_number      (accept_number),
    .lookup_number      (lookup_number),
    .lookup_slot        (lookup_slot),
    .lookup_correction  (lookup_correction),
    .release_next       (release_next),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_correction (release_correction),
    .nak_request        (nak_request),
    .nak_number         (nak_number),
    .nak_taken          (nak_taken),
    .expected           (expected),
    .ack_request        (ack_request),
    .ack_waiting        (ack_waiting),
    .ack_loaded         (ack_loaded),
    .known              (known),
    .missing_any        (missing_any),
    .occupancy          (occupancy),
    .flits_accepted     (flits_accepted),
    .flits_corrected    (flits_corrected),
    .fec_fails          (fec_fails),
    .crc_fails          (crc_fails),
    .duplicates         (duplicates),
    .cap_discards       (cap_discards),
    .framing_errors     (framing_errors),
    .unnumbered         (unnumbered)
  );

  frx_slot_table u_slot_table (
    .clk_flit          (decision_clk_flit),
    .rst_flit          (decision_rst_flit),
    .clk_dec           (decision_clk_dec),
    .rst_dec           (decision_rst_dec),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid[0]),
    .alloc_slot        (alloc_slot),
    .alloc_next_taken  (alloc_next_taken),
    .alloc_next_kept   (alloc_next_kept),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_correction (result_correction),
    .accept            (accept),
    .accept_number     (accept_number),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .lookup_number     (lookup_number),
    .lookup_slot       (lookup_slot),
    .lookup_correction (lookup_correction)
  );

  frx_acknak_port u_acknak_port (
    .clk_dec          (acknak_clk_dec),
    .rst_dec          (acknak_rst_dec),
    .nak_request      (nak_request),
    .nak_number       (nak_number),
    .nak_taken        (nak_taken),
    .expected         (expected),
    .ack_request      (ack_request),
    .ack_waiting      (ack_waiting),
    .ack_loaded       (ack_loaded),
    .acknak_data      (acknak_data),
    .acknak_valid     (acknak_valid),
    .acknak_ready     (acknak_ready),
    .naks_sent        (naks_sent)
  );

  // Hold buffer and flit output
  frx_hold_buffer u_hold_buffer (
    .west_clk_lane      (west_clk_lane),
    .west_clk_flit      (west_clk_flit),
    .west_clk_dec       (west_clk_dec),
    .west_rst_lane      (west_rst_lane),
    .west_rst_flit      (west_rst_flit),
    .west_rst_dec       (west_rst_dec),
    .west_phase         (west_phase),
    .east_clk_lane      (east_clk_lane),
    .east_clk_flit      (east_clk_flit),
    .east_clk_dec       (east_clk_dec),
    .east_rst_lane      (east_rst_lane),
    .east_rst_flit      (east_rst_flit),
    .east_rst_dec       (east_rst_dec),
    .east_phase         (east_phase),
    .output_clk_flit    (output_clk_flit),
    .output_clk_dec     (output_clk_dec),
    .output_rst_flit    (output_rst_flit),
    .output_rst_dec     (output_rst_dec),
    .output_phase       (output_phase),
    .scan_en            (scan_en),
    .lane_valid         (lane_valid[0]),
    .boundary_data      (boundary_data),
    .alloc_next_taken   (alloc_next_taken),
    .alloc_next_kept    (alloc_next_kept),
    .release_next       (release_next),
    .release_slot_next  (lookup_slot),
    .release_correction (release_correction),
    .flit_data          (flit_data),
    .flit_valid         (flit_valid),
    .flit_half          (flit_half)
  );

  // Top register node
  frx_top_registers u_top_registers (
    .clk_ring        (clk_ring),
    .rst_ring        (decision_rst_ring),
    .ring_in_data    (ring_lane_data[7]),
    .ring_in_valid   (ring_lane_valid[7]),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .clk_dec         (decision_clk_dec),
    .rst_dec         (decision_rst_dec),
    .renak_timeout   (renak_timeout),
    .decision_status ({missing_any, known, expected}),
    .occupancy       (occupancy),
    .flits_accepted  (flits_accepted),
    .flits_corrected (flits_corrected),
    .fec_fails       (fec_fails),
    .crc_fails       (crc_fails),
    .duplicates      (duplicates),
    .cap_discards    (cap_discards),
    .naks_sent       (naks_sent),
    .unnumbered      (unnumbered),
    .framing_errors  (framing_errors),
    .clk_lane        (decision_clk_lane),
    .rst_lane        (decision_rst_lane),
    .deskew_timeout  (deskew_timeout),
    .deskew_missing  (deskew_missing),
    .deskew_timeouts (deskew_timeouts)
  );

endmodule
