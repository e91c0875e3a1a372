# dmc_channel func mode: constraints/dmc_channel.func.sdc read on the routed final.odb at the slow corner with dmc_channel_nom.spef, then write_sdc -digits 4; commit 0000000000000000000000000000000000000000
# A copy of the project's SDC that still sources the sign-off procedures
create_clock -name ctl_clk -period 7.1428 [get_ports {ctl_clk}]
set_propagated_clock [get_clocks {ctl_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 1.0000 {*}[at_mean_arrival ctl_clk] -max [get_ports {req_valid}]
set_input_delay 0.1000 {*}[at_mean_arrival ctl_clk] -min [get_ports {req_valid}]
set_output_delay 1.0000 -clock [get_clocks {ctl_clk}] -max [get_ports {rret_valid}]
set_output_delay 0.0000 -clock [get_clocks {ctl_clk}] -min [get_ports {rret_valid}]
set_load -pin_load 0.0200 [get_ports {rret_valid}]
set_load -pin_load 0.0200 [get_ports {rret_valid_q}]
