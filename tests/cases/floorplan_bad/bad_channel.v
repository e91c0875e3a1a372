// Channel netlist with floorplan and scan faults, for the floorplan check
module dmc_channel (ctl_clk, ring_clk, scan_en, scan_in, scan_out, req_valid, ring_in_valid,
    ring_out_valid, dfi_cs_n_p0);
  input ctl_clk;
  input ring_clk;
  input scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  input req_valid;
  input ring_in_valid;
  output ring_out_valid;
  output dfi_cs_n_p0;
  wire request_q;
  wire sync_q;
  wire rst_n;

  sg13g2_tiehi u_tie (.L_HI(rst_n));
  sg13g2_sdfrbpq_1 u_request (.CLK(ctl_clk), .D(req_valid), .SCD(scan_in[0]), .SCE(scan_en),
    .RESET_B(rst_n), .Q(request_q));
  sg13g2_sdfrbpq_1 \u_ring_sync.stage1 (.CLK(ctl_clk), .D(ring_in_valid), .SCD(request_q),
    .SCE(scan_en), .RESET_B(rst_n), .Q(sync_q));
  sg13g2_sdfrbpq_1 u_ring_out (.CLK(ring_clk), .D(sync_q), .SCD(sync_q), .SCE(scan_en),
    .RESET_B(rst_n), .Q(ring_out_valid));
  sg13g2_buf_1 u_scan_out (.A(ring_out_valid), .X(scan_out[0]));
  sg13g2_buf_1 u_dfi (.A(request_q), .X(dfi_cs_n_p0));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram_high (.A_CLK(ctl_clk), .B_CLK(ctl_clk));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram_low (.A_CLK(ctl_clk), .B_CLK(ctl_clk));
  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram_check (.A_CLK(ctl_clk), .B_CLK(ctl_clk));
endmodule
