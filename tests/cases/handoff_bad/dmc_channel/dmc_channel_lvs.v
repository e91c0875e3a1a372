// The LVS netlist of the two-flop channel, with its supplies but without its fill cells
module dmc_channel (ctl_clk, ctl_rst_n, req_valid, rret_valid, VDD, VSS);
  input ctl_clk;
  input ctl_rst_n;
  input req_valid;
  output rret_valid;
  inout VDD;
  inout VSS;

  wire stage;

  sg13g2_antennanp diode (.A(req_valid), .VDD(VDD), .VSS(VSS));
  sg13g2_dfrbpq_1 first (.CLK(ctl_clk), .D(req_valid), .RESET_B(ctl_rst_n), .Q(stage), .VDD(VDD), .VSS(VSS));
  sg13g2_dfrbpq_1 second (.CLK(ctl_clk), .D(stage), .RESET_B(ctl_rst_n), .Q(rret_valid), .VDD(VDD), .VSS(VSS));
endmodule
