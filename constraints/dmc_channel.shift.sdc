# dmc_channel, scan shift mode

# Clocks
# The top's test clock muxes put scan_clk on both clock ports in this mode.
create_clock -name scan_clk -period 40.0 [get_ports {ctl_clk ring_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Window between the clock ports
# The top reaches ring_clk through a branch of its own, up to 0.45 ns before or after ctl_clk,
# each pin at its earliest or latest. The flow's hold repair reads that window, so that a
# crossing launches at one end of it and captures at the other. Sign-off takes a source latency
# only on a whole clock, which would also shift every port against the registers, so there the
# flat timing of the top judges the window.
if {[info exists ::env(SDC_PORT_WINDOW)] && $::env(SDC_PORT_WINDOW)} {
  set_clock_latency -source -early -0.45 [get_ports ring_clk]
  set_clock_latency -source -late 0.45 [get_ports ring_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# In shift the reset synchronizers are bypassed and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {!([info exists ::env(SDC_NO_DRIVING_CELL)] && $::env(SDC_NO_DRIVING_CELL))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Chains
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports face registers of the top that shift on the same clock, so they keep their
# functional budgets.
set north_in [get_ports -filter "direction == input" {req_* wdat_* rret_*}]
set north_out [get_ports -filter "direction == output" {req_* wdat_* wack_* rret_*}]
set_input_delay {*}$outside -max 1.0 $north_in
set_input_delay {*}$outside -min 0.1 $north_in
set_output_delay {*}$outside -max 1.0 $north_out
set_output_delay {*}$outside -min 0.0 $north_out

set dfi_in [get_ports -filter "direction == input" dfi_*]
set dfi_out [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$outside -max 2.7 $dfi_in
set_input_delay {*}$outside -min 0.0 $dfi_in
set_output_delay {*}$outside -max 3.1 $dfi_out
set_output_delay {*}$outside -min 0.0 $dfi_out

set_input_delay {*}$outside -max 10.0 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 10.0 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out_*]

# Resets
# The bypassed reset pins reach every flop's asynchronous clear in this mode. The tester holds
# them still while it shifts, so they get a bound in place of a clocked budget.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {ctl_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {ctl_rst_n ring_rst_n}]
