// SLVT share over the limit: 3 of 10 cells

module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire [3:0] n;
  wire \u_core.q ;
  (* keep *)
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n[0]));
  NAND2xp5_ASAP7_75t_SL u1 (.A(n[0]), .B(b), .Y(n[1]));
  BUFx2_ASAP7_75t_SL \u_core.u2  (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u4 (.A(n[3]), .Y(y));
  DFFHQNx1_ASAP7_75t_R \u_core.q$_DFF_P_  (.CLK(clk), .D(n[3]), .QN(\u_core.q ));
  AND2x2_ASAP7_75t_L u6 (.A(a), .B(b), .Y());
  OR2x2_ASAP7_75t_L u7 (.A(a), .B(b), .Y());
  BUFx2_ASAP7_75t_R u8 (.A(a), .Y());
  BUFx2_ASAP7_75t_R u9 (.A(b), .Y());
  TAPCELL_ASAP7_75t_R tap0 ();
  FILLERxp5_ASAP7_75t_R fill0 ();
  assign n[3:3] = n[3];
endmodule
