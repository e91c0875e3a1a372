// Channel and top with clock faults, for the clock target check. The command
// register hangs behind six delay cells, the queue field and the write-buffer
// SRAM are clocked with the other sinks, and u_ch3 is clocked late.
module dmc_channel (ctl_clk, ring_clk, d, q);
  input ctl_clk;
  input ring_clk;
  input d;
  output q;
  wire clk_a;
  wire [6:0] late;
  wire [3:0] data;

  sg13g2_buf_8 u_clk_root (.A(ctl_clk), .X(clk_a));
  sg13g2_dfrbpq_1 u_other_a (.CLK(clk_a), .D(d), .RESET_B(1'b1), .Q(data[0]));
  sg13g2_dfrbpq_1 u_other_b (.CLK(clk_a), .D(data[0]), .RESET_B(1'b1), .Q(data[1]));
  sg13g2_dfrbpq_1 \u_queue.row_q[0]$_DFFE_PP0P_ (.CLK(clk_a), .D(data[1]), .RESET_B(1'b1), .Q(data[2]));
  sg13g2_dlygate4sd3_1 u_delay_0 (.A(clk_a), .X(late[1]));
  sg13g2_dlygate4sd3_1 u_delay_1 (.A(late[1]), .X(late[2]));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A(late[2]), .X(late[3]));
  sg13g2_dlygate4sd3_1 u_delay_3 (.A(late[3]), .X(late[4]));
  sg13g2_dlygate4sd3_1 u_delay_4 (.A(late[4]), .X(late[5]));
  sg13g2_dlygate4sd3_1 u_delay_5 (.A(late[5]), .X(late[6]));
  sg13g2_dfrbpq_1 \u_sched.cmd_valid$_DFF_PP0_ (.CLK(late[6]), .D(data[2]), .RESET_B(1'b1), .Q(data[3]));
  sg13g2_dfrbpq_1 u_ring (.CLK(ring_clk), .D(data[3]), .RESET_B(1'b1), .Q(q));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_wbuf.u_sram_low.u_macro (.A_CLK(clk_a), .B_CLK(clk_a));
endmodule

module trowel_dmc (ctl_clk, fab_clk, ring_clk, d, q);
  input ctl_clk;
  input fab_clk;
  input ring_clk;
  input d;
  output [3:0] q;
  wire clk_top;
  wire [6:0] late;
  wire [1:0] data;

  sg13g2_buf_8 u_clk_root (.A(ctl_clk), .X(clk_top));
  sg13g2_dfrbpq_1 u_top_a (.CLK(clk_top), .D(d), .RESET_B(1'b1), .Q(data[0]));
  sg13g2_dfrbpq_1 u_fab_a (.CLK(fab_clk), .D(data[0]), .RESET_B(1'b1), .Q(data[1]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \g_rob[0].u_rob.g_sram[0].u_sram.u_macro (.A_CLK(clk_top), .B_CLK(fab_clk));
  dmc_channel u_ch0 (.ctl_clk(clk_top), .ring_clk(ring_clk), .d(data[1]), .q(q[0]));
  dmc_channel u_ch1 (.ctl_clk(clk_top), .ring_clk(ring_clk), .d(data[1]), .q(q[1]));
  dmc_channel u_ch2 (.ctl_clk(clk_top), .ring_clk(ring_clk), .d(data[1]), .q(q[2]));
  sg13g2_dlygate4sd3_1 u_delay_0 (.A(clk_top), .X(late[1]));
  sg13g2_dlygate4sd3_1 u_delay_1 (.A(late[1]), .X(late[2]));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A(late[2]), .X(late[3]));
  sg13g2_dlygate4sd3_1 u_delay_3 (.A(late[3]), .X(late[4]));
  sg13g2_dlygate4sd3_1 u_delay_4 (.A(late[4]), .X(late[5]));
  sg13g2_dlygate4sd3_1 u_delay_5 (.A(late[5]), .X(late[6]));
  dmc_channel u_ch3 (.ctl_clk(late[6]), .ring_clk(ring_clk), .d(data[1]), .q(q[3]));
endmodule
