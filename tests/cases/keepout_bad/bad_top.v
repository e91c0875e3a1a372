// Top netlist with keep-out and channel-row faults, for the floorplan check
module trowel_dmc (ctl_clk, ring_out_valid);
  input ctl_clk;
  output ring_out_valid;
  wire ring_west;
  wire ring_east;

  dmc_channel u_ch0 ();
  dmc_channel u_ch1 (.ring_out_valid(ring_west));
  dmc_channel u_ch2 ();
  dmc_channel u_ch3 ();
  sg13g2_buf_1 u_ring_hop (.A(ring_west), .X(ring_east));
  sg13g2_buf_1 u_ring_out (.A(ring_east), .X(ring_out_valid));
endmodule
