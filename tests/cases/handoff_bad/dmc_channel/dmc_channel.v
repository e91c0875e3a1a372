// A two-flop channel with an antenna diode on its input
module dmc_channel (ctl_clk, ctl_rst_n, req_valid, rret_valid);
  input ctl_clk;
  input ctl_rst_n;
  input req_valid;
  output rret_valid;

  wire stage;

  sg13g2_antennanp diode (.A(req_valid));
  sg13g2_dfrbpq_1 first (.CLK(ctl_clk), .D(req_valid), .RESET_B(ctl_rst_n), .Q(stage));
  sg13g2_dfrbpq_1 second (.CLK(ctl_clk), .D(stage), .RESET_B(ctl_rst_n), .Q(rret_valid));
endmodule
