// A top of one request register and one channel
module trowel_dmc (ctl_clk, ctl_rst_n, req_valid, rret_valid);
  input ctl_clk;
  input ctl_rst_n;
  input req_valid;
  output rret_valid;

  wire req_q;

  sg13g2_dfrbpq_1 req_reg (.CLK(ctl_clk), .D(req_valid), .RESET_B(ctl_rst_n), .Q(req_q));
  dmc_channel u_ch0 (.ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n), .req_valid(req_q), .rret_valid(rret_valid));
endmodule
