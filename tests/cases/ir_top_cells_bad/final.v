// Bad case for scripts/ir_top_cells.py: eight lanes and one cell
module chasm_frx ();
  frx_lane u_lane0 ();
  frx_lane u_lane1 ();
  frx_lane u_lane2 ();
  frx_lane u_lane3 ();
  frx_lane u_lane4 ();
  frx_lane u_lane5 ();
  frx_lane u_lane6 ();
  frx_lane u_lane7 ();
  BUFx2_ASAP7_75t_R cell_a ();
endmodule
