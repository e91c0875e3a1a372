# dmc_channel shift mode, written by hand
create_clock -name scan_clk -period 40.0000 [get_ports {ctl_clk}]
set_propagated_clock [get_clocks {scan_clk}]
set_input_dely 10.0000 -clock [get_clocks {scan_clk}] -max [get_ports {req_valid}]
set_output_delay 10.0000 -clock [get_clocks {scan_clk}] -max [get_ports {rret_valid}]
