// Channel netlist with six short chains, one of them cut, for the scan shift check.
// Chain 1's second flop takes its scan input from a tie cell, and chain 2's second flop
// takes it through an AND with chain 0. Chain 3 runs behind a clock gate and chain 4
// through an inverter, which the check must accept.
module dmc_channel (ctl_clk, ring_clk, ctl_rst_n, ring_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input ctl_clk;
  input ring_clk;
  input ctl_rst_n;
  input ring_rst_n;
  input scan_mode;
  input scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire [11:0] q;
  wire low;
  wire gated_clk;
  wire inverted;

  sg13g2_tielo u_tie (.L_LO(low));
  sg13g2_sdfrbpq_1 u_chain0_a (.CLK(ctl_clk), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(q[0]));
  sg13g2_sdfrbpq_1 u_chain0_b (.CLK(ctl_clk), .D(low), .SCD(q[0]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(q[1]));
  sg13g2_sdfrbpq_1 u_chain0_c (.CLK(ctl_clk), .D(low), .SCD(q[1]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 u_chain1_a (.CLK(ctl_clk), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(q[2]));
  sg13g2_sdfrbpq_1 u_chain1_b (.CLK(ctl_clk), .D(q[2]), .SCD(low), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 u_chain2_a (.CLK(ring_clk), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(q[4]));
  sg13g2_and2_1 u_chain2_mix (.A(q[4]), .B(q[0]), .X(q[5]));
  sg13g2_sdfrbpq_1 u_chain2_b (.CLK(ring_clk), .D(low), .SCD(q[5]), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(scan_out[2]));
  sg13g2_slgcp_1 u_gate (.GATE(low), .SCE(scan_en), .CLK(ctl_clk), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 u_chain3_a (.CLK(gated_clk), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(q[6]));
  sg13g2_sdfrbpq_1 u_chain3_b (.CLK(ctl_clk), .D(low), .SCD(q[6]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 u_chain4_a (.CLK(ctl_clk), .D(low), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(q[8]));
  sg13g2_inv_1 u_chain4_inv (.A(q[8]), .Y(inverted));
  sg13g2_sdfrbpq_1 u_chain4_b (.CLK(ctl_clk), .D(low), .SCD(inverted), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 u_chain5_a (.CLK(ctl_clk), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(ctl_rst_n), .Q(scan_out[5]));
endmodule
