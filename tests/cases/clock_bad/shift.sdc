# The test clock on both channel clock roots, where u_ch3's ctl_clk comes late
create_clock -name scan_clk -period 40.0 [get_ports {ctl_clk ring_clk}]
