// Clock enable copy
module frx_clock_copy (
  input  logic       clk,
  input  logic [4:0] d,
  output logic [4:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
