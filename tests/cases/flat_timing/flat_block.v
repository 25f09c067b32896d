module flat_block (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire held;

  sg13g2_dfrbpq_1 first (.CLK(clk), .D(din), .RESET_B(1'b1), .Q(held));
  sg13g2_dfrbpq_1 last (.CLK(clk), .D(held), .RESET_B(1'b1), .Q(dout));
endmodule
