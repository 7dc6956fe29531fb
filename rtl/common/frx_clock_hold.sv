// Held-high clock enable
module frx_clock_hold (
  input  logic clk,
  output logic enable
);

  // Use a kit flip-flop with D low, so that synthesis keeps it and QN is 1
  // from the first edge. A constant enable would stop the timer's clock at
  // the gate and leave every register behind it untimed.
  DFFHQNx1_ASAP7_75t_R u_flop (
    .QN  (enable),
    .D   (1'b0),
    .CLK (clk)
  );

endmodule
