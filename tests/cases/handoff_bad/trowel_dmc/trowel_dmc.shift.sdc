# trowel_dmc shift mode: constraints/trowel_dmc.shift.sdc read on the routed final.odb at the slow corner with trowel_dmc_nom.spef, then write_sdc -digits 4; commit 0000000000000000000000000000000000000000
create_clock -name scan_clk -period 40.0000 [get_ports {ctl_clk}]
set_clock_uncertainty -setup 1.2000 scan_clk
set_clock_uncertainty -hold 0.0500 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
set_input_delay 8.0000 -clock [get_clocks {scan_clk}] -max [get_ports {req_valid}]
set_input_delay 0.2000 -clock [get_clocks {scan_clk}] -min [get_ports {req_valid}]
set_output_delay 8.0000 -clock [get_clocks {scan_clk}] -max [get_ports {rret_valid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min [get_ports {rret_valid}]
set_max_delay -ignore_clock_latency -from [get_ports {ctl_rst_n}] 20.0000
set_false_path -hold -from [get_ports {ctl_rst_n}]
set_load -pin_load 0.0200 [get_ports {rret_valid}]
