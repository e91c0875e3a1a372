# Periods too short for the case's flop-to-flop paths
create_clock -name ctl_clk -period 0.3 [get_ports ctl_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
