# dmc_channel, functional mode

# Clocks
create_clock -name ctl_clk -period 7.1428 [get_ports ctl_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks ctl_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {ctl_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan is off in this mode, so no reset bypass or scan mux is timed in its test position.
set_case_analysis 0 [get_ports scan_mode]
# The flow may leave the shift enable free so that hold is repaired on the chains as well.
set scan_en_free [expr {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)}]
if {!$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {!([info exists ::env(SDC_NO_DRIVING_CELL)] && $::env(SDC_NO_DRIVING_CELL))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set ctl_outside [at_mean_arrival ctl_clk]
set ring_outside [at_mean_arrival ring_clk]

# North edge: request, write data, acknowledge and read return
# Every north port faces a register of the top that sits at the partition's edge and is clocked
# at the same mean arrival. 1.0 ns covers that register's clock-to-output or setup and the short
# wire to the pin, and the earliest input, 0.1 ns, is its fast-corner clock-to-output.
set north_in [get_ports -filter "direction == input" {req_* wdat_* rret_*}]
set north_out [get_ports -filter "direction == output" {req_* wdat_* wack_* rret_*}]
set_input_delay {*}$ctl_outside -max 1.0 $north_in
set_input_delay {*}$ctl_outside -min 0.1 $north_in
set_output_delay {*}$ctl_outside -max 1.0 $north_out
set_output_delay {*}$ctl_outside -min 0.0 $north_out

# South edge: DFI
# The top's ctl_clk sinks are balanced to the channels' sinks, and its wiring from a DFI pin to a
# channel pin is budgeted at 0.2 ns, so the top's 2.5 ns input and 2.9 ns output budgets become
# 2.7 ns and 3.1 ns here.
set dfi_in [get_ports -filter "direction == input" dfi_*]
set dfi_out [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$ctl_outside -max 2.7 $dfi_in
set_input_delay {*}$ctl_outside -min 0.0 $dfi_in
set_output_delay {*}$ctl_outside -max 3.1 $dfi_out
set_output_delay {*}$ctl_outside -min 0.0 $dfi_out

# Ring
# The ring's neighbours are the top's hop registers, up to a channel's width away. 10 ns of the
# 50 ns period covers that wire with room to spare, as the top's own 25 ns does at its pins.
set_input_delay {*}$ring_outside -max 10.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 10.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan inputs reach only scan pins, which are off here, and are timed so that nothing is left
# unconstrained. Each counts from the clock of the chain that it feeds: chains 0 to 4 are on
# ctl_clk and chain 5 on ring_clk.
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_mode}
if {$scan_en_free} {
  lappend scan_inputs scan_en
}
set scan_in [get_ports $scan_inputs]
set_input_delay {*}$ctl_outside -max 1.0 $scan_in
set_input_delay {*}$ctl_outside -min 0.0 $scan_in
set_input_delay {*}$ring_outside -max 1.0 [get_ports {scan_in[5]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[5]}]
# The tester reads scan_out only in shift. Here the last flop of a chain may be in any clock
# domain, so the outputs get a bound in place of a clocked budget.
set_max_delay 5.0 -ignore_clock_latency -to [get_ports scan_out*]

# Resets
# Both resets are asserted asynchronously and reach only their synchronizers here, so they get a
# bound in place of a clocked budget.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {ctl_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {ctl_rst_n ring_rst_n}]

# Clock crossings
# ctl_clk and ring_clk are asynchronous. The ring handshake and the register copies that it
# qualifies are bounded to one ctl_clk period, so that a request never passes its data.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks ring_clk]
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ctl_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ctl_clk]
