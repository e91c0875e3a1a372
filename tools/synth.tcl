# Synthesis of one level, driven by tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow cells first (they set the units), then the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# Scan flops, latches, delay cells and the ungated clock gate are the layout's to add.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Sources
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Units kept apart, for a count of cells by unit
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}
link_design $top

# The instantiated clock gates stay, even where their enable is constant, and so does the
# logic of their enables. Without that, synthesis drops the reset term that holds a gate open in
# reset, because the asynchronous reset makes it redundant, and a simulation that misses a
# reset already low at time zero then never clocks those registers.
foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  set_dont_touch $gate
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $gate]/GATE]]
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_self_check > $out/self_check.txt

# Summary: logic cells leave out buffers and ties, as the size check counts them
set logic 0
set buffers 0
set ties 0
set macros 0
set area 0.0
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties
  } else {
    incr logic
    if {[get_property $cell is_macro]} { incr macros }
  }
}
set summary [open $out/summary.txt w]
puts $summary "logic_cells $logic"
puts $summary "macros $macros"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "registers [expr {[llength [all_registers -cells]] - $macros}]"
puts $summary "area_um2 [format %.0f $area]"
puts $summary "worst_slack [format %.3f [worst_slack -max]]"
foreach clock [all_clocks] {
  set worst 1e30
  foreach pin [all_registers -clock [get_name $clock] -data_pins] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  puts $summary "worst_slack_[get_name $clock] [format %.3f $worst]"
}
close $summary
