// Chasm-FRX lane partition
module frx_lane (
  input  logic [63:0]  pipe_rx_data,
  input  logic         pipe_rx_valid,
  input  logic         pipe_rx_start_block,
  input  logic         pipe_rx_ordered_set,
  input  logic [2:0]   lane_index,

  output logic [127:0] lane_data,
  output logic [47:0]  lane_syndrome,
  output logic [63:0]  lane_crc,
  output logic         lane_valid,
  output logic         lane_half,
  output logic         lane_skp_seen,
  output logic         lane_skp_lost,
  input  logic         deskew_start,

  input  logic         clk_lane,
  input  logic         clk_flit,
  input  logic         clk_ring,
  input  logic         rst_lane,
  input  logic         rst_flit,
  input  logic         rst_ring,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic [63:0]  word_data;
  logic         word_write;
  logic         word_marker;
  logic         word_skp;
  logic         skp_seen;
  logic         skp_lost;
  logic         os_dropped;
  logic         aligned;
  logic         descramble_disable;

  logic [127:0] read_data;
  logic         read_valid;
  logic         read_half;
  logic         overflow_event;
  logic         overflow;

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  assign lane_skp_seen = skp_seen;
  assign lane_skp_lost = skp_lost;

  frx_lane_input u_input (
    .clk_lane            (clk_lane),
    .rst_lane            (rst_lane),
    .lane_index          (lane_index),
    .descramble_disable  (descramble_disable),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_ordered_set (pipe_rx_ordered_set),
    .word_data           (word_data),
    .word_write          (word_write),
    .word_marker         (word_marker),
    .word_skp            (word_skp),
    .skp_seen            (skp_seen),
    .skp_lost            (skp_lost),
    .os_dropped          (os_dropped),
    .aligned             (aligned)
  );

  frx_deskew_fifo u_deskew_fifo (
    .clk_lane       (clk_lane),
    .rst_lane       (rst_lane),
    .clk_flit       (clk_flit),
    .rst_flit       (rst_flit),
    .word_data      (word_data),
    .word_write     (word_write),
    .word_marker    (word_marker),
    .word_skp       (word_skp),
    .deskew_start   (deskew_start),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .read_half      (read_half),
    .overflow_event (overflow_event),
    .overflow       (overflow)
  );

  frx_lane_partials u_partials (
    .clk_flit      (clk_flit),
    .rst_flit      (rst_flit),
    .lane_index    (lane_index),
    .read_data     (read_data),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .lane_data     (lane_data),
    .lane_syndrome (lane_syndrome),
    .lane_crc      (lane_crc),
    .lane_valid    (lane_valid),
    .lane_half     (lane_half)
  );

  frx_lane_registers u_registers (
    .clk_lane           (clk_lane),
    .rst_lane           (rst_lane),
    .clk_ring           (clk_ring),
    .rst_ring           (rst_ring),
    .lane_index         (lane_index),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .skp_seen           (skp_seen),
    .os_dropped         (os_dropped),
    .overflow_event     (overflow_event),
    .aligned            (aligned),
    .overflow           (overflow),
    .descramble_disable (descramble_disable)
  );

endmodule
