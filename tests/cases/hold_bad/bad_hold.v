// Channel netlist whose hold buffers take more than a tenth of the cell area
module dmc_channel (ctl_clk, d, q);
  input ctl_clk;
  input d;
  output q;
  wire [4:0] data;
  wire [8:0] delayed;

  sg13g2_dfrbpq_1 u_first (.CLK(ctl_clk), .D(d), .RESET_B(1'b1), .Q(data[0]));
  sg13g2_buf_2 hold1 (.A(data[0]), .X(delayed[1]));
  sg13g2_buf_2 hold2 (.A(delayed[1]), .X(delayed[2]));
  sg13g2_buf_2 hold3 (.A(delayed[2]), .X(delayed[3]));
  sg13g2_buf_2 hold4 (.A(delayed[3]), .X(delayed[4]));
  sg13g2_buf_2 hold5 (.A(delayed[4]), .X(delayed[5]));
  sg13g2_buf_2 hold6 (.A(delayed[5]), .X(delayed[6]));
  sg13g2_buf_2 hold7 (.A(delayed[6]), .X(delayed[7]));
  sg13g2_buf_2 hold8 (.A(delayed[7]), .X(delayed[8]));
  sg13g2_dfrbpq_1 u_second (.CLK(ctl_clk), .D(delayed[8]), .RESET_B(1'b1), .Q(data[1]));
  sg13g2_buf_2 holdup (.A(data[1]), .X(data[2]));
  sg13g2_dfrbpq_1 u_third (.CLK(ctl_clk), .D(data[2]), .RESET_B(1'b1), .Q(q));
endmodule
