# trowel_dmc, functional mode

# Clocks
create_clock -name ctl_clk -period 7.1428 [get_ports ctl_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {ctl_clk fab_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan is off in this mode, so the test clock muxes pass the functional clocks and no reset
# bypass or scan mux is timed in its test position.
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
set fab_outside [at_mean_arrival fab_clk]
set ring_outside [at_mean_arrival ring_clk]

# North edge: AXI ports
set axi_in [get_ports -filter "direction == input" {axi0_* axi1_*}]
set axi_out [get_ports -filter "direction == output" {axi0_* axi1_*}]
set_input_delay {*}$fab_outside -max 4.5 $axi_in
set_input_delay {*}$fab_outside -min 0.0 $axi_in
set_output_delay {*}$fab_outside -max 4.5 $axi_out
set_output_delay {*}$fab_outside -min 0.0 $axi_out

# South edge: DFI of the four channels
set dfi_in [get_ports -filter "direction == input" {dfi0_* dfi1_* dfi2_* dfi3_*}]
set dfi_out [get_ports -filter "direction == output" {dfi0_* dfi1_* dfi2_* dfi3_*}]
set_input_delay {*}$ctl_outside -max 2.5 $dfi_in
set_input_delay {*}$ctl_outside -min 0.0 $dfi_in
set_output_delay {*}$ctl_outside -max 2.9 $dfi_out
set_output_delay {*}$ctl_outside -min 0.0 $dfi_out

# West edge: ring
set_input_delay {*}$ring_outside -max 25.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 25.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# West edge: scan ports
# Scan inputs reach only scan pins, which are off here, and are timed so that nothing is left
# unconstrained.
# Each counts from the clock of the chain that it feeds. Bits 23:0 pass to the channels, six to
# a channel, whose sixth chain is on ring_clk. Bits 31:24 feed the top's own chains: three on
# ctl_clk, four on fab_clk and one on ring_clk.
set ring_scan_in [get_ports {scan_in[5] scan_in[11] scan_in[17] scan_in[23] scan_in[31]}]
set fab_scan_in [get_ports {scan_in[27] scan_in[28] scan_in[29] scan_in[30]}]
set scan_inputs {scan_mode}
for {set bit 0} {$bit < 27} {incr bit} {
  if {$bit % 6 != 5 || $bit > 23} {
    lappend scan_inputs scan_in\[$bit\]
  }
}
if {$scan_en_free} {
  lappend scan_inputs scan_en
}
set scan_in [get_ports $scan_inputs]
set_input_delay {*}$ctl_outside -max 1.0 $scan_in
set_input_delay {*}$ctl_outside -min 0.0 $scan_in
set_input_delay {*}$fab_outside -max 1.0 $fab_scan_in
set_input_delay {*}$fab_outside -min 0.0 $fab_scan_in
set_input_delay {*}$ring_outside -max 1.0 $ring_scan_in
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_in
# The tester reads scan_out only in shift. Here the last flop of a chain may be in any clock
# domain, so the outputs get a bound in place of a clocked budget.
set_max_delay 7.0 -ignore_clock_latency -to [get_ports scan_out*]

# Resets
# The three resets are asserted asynchronously and reach only synchronizers here, in the top and
# in each channel, so they get a bound in place of a clocked budget. The bound leaves time to
# cross the die to the farthest channel.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {ctl_rst_n fab_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {ctl_rst_n fab_rst_n ring_rst_n}]

# Clock crossings
# The three functional clocks are asynchronous. Gray pointers, handshakes and the words that they
# qualify are bounded to the shorter period of each pair, so that no bit of a pointer passes
# another by a whole cycle of its reader and no request passes its data. Nothing at this level
# crosses between ctl_clk and ring_clk: the channels cross inside, and the scan inputs of
# ring_clk chains count from ring_clk.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ctl_clk]
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks fab_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks fab_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ring_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ring_clk]
