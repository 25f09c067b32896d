module flat_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire [16:0] late;
  wire back;

  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(late[0]));
  sg13g2_dlygate4sd3_1 delay_0 (.A(late[0]), .X(late[1]));
  sg13g2_dlygate4sd3_1 delay_1 (.A(late[1]), .X(late[2]));
  sg13g2_dlygate4sd3_1 delay_2 (.A(late[2]), .X(late[3]));
  sg13g2_dlygate4sd3_1 delay_3 (.A(late[3]), .X(late[4]));
  sg13g2_dlygate4sd3_1 delay_4 (.A(late[4]), .X(late[5]));
  sg13g2_dlygate4sd3_1 delay_5 (.A(late[5]), .X(late[6]));
  sg13g2_dlygate4sd3_1 delay_6 (.A(late[6]), .X(late[7]));
  sg13g2_dlygate4sd3_1 delay_7 (.A(late[7]), .X(late[8]));
  sg13g2_dlygate4sd3_1 delay_8 (.A(late[8]), .X(late[9]));
  sg13g2_dlygate4sd3_1 delay_9 (.A(late[9]), .X(late[10]));
  sg13g2_dlygate4sd3_1 delay_10 (.A(late[10]), .X(late[11]));
  sg13g2_dlygate4sd3_1 delay_11 (.A(late[11]), .X(late[12]));
  sg13g2_dlygate4sd3_1 delay_12 (.A(late[12]), .X(late[13]));
  sg13g2_dlygate4sd3_1 delay_13 (.A(late[13]), .X(late[14]));
  sg13g2_dlygate4sd3_1 delay_14 (.A(late[14]), .X(late[15]));
  sg13g2_dlygate4sd3_1 delay_15 (.A(late[15]), .X(late[16]));
  flat_block u_block (.clk(clk), .din(late[16]), .dout(back));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(back), .RESET_B(1'b1), .Q(q));
endmodule
