// The LVS netlist of the small top, with its supplies and one fill cell
module trowel_dmc (ctl_clk, ctl_rst_n, req_valid, rret_valid, VDD, VSS);
  input ctl_clk;
  input ctl_rst_n;
  input req_valid;
  output rret_valid;
  inout VDD;
  inout VSS;

  wire req_q;

  sg13g2_fill_1 fill_0 (.VDD(VDD), .VSS(VSS));
  sg13g2_dfrbpq_1 req_reg (.CLK(ctl_clk), .D(req_valid), .RESET_B(ctl_rst_n), .Q(req_q), .VDD(VDD), .VSS(VSS));
  dmc_channel u_ch0 (.ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n), .req_valid(req_q), .rret_valid(rret_valid), .VDD(VDD), .VSS(VSS));
endmodule
