# Flat timing of the top with every channel copy, one mode at one corner
#
# Run in sta with FLAT_MODE (func or shift), FLAT_CORNER (slow or fast),
# FLAT_CHANNEL_NETLIST, FLAT_TOP_NETLIST, FLAT_SDC, FLAT_REPORT, and
# FLAT_CHANNEL_SPEF and FLAT_TOP_SPEF, or FLAT_NO_SPEF=1 to go without them.
# FLAT_PENDING names the file for pending rows.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "ERROR: $path does not exist"
    exit 2
  }
  return $path
}

set mode [require FLAT_MODE]
set corner [require FLAT_CORNER]
set report_file [require FLAT_REPORT]
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF)}]
set kit_ref [file join [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref]
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Libraries
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}

# Both levels' netlists, linked at the top
read_verilog [require_file [require FLAT_CHANNEL_NETLIST]]
read_verilog [require_file [require FLAT_TOP_NETLIST]]
link_design trowel_dmc
set channels {}
foreach inst [get_cells -quiet -filter "ref_name == dmc_channel"] {
  lappend channels [get_name $inst]
}
if {[llength $channels] == 0} {
  puts "ERROR: no dmc_channel instance in the top"
  exit 2
}

# Parasitics, the channel's once for each copy
if {$no_spef} {
  puts "note: no parasitics read, so wires have no delay"
} else {
  read_spef [require_file [require FLAT_TOP_SPEF]]
  set channel_spef [require_file [require FLAT_CHANNEL_SPEF]]
  foreach channel $channels {
    read_spef -path $channel $channel_spef
  }
}

# The port budgets count from the mean clock arrival of the built tree, as in the flow after the
# tree and in sign-off, so the parasitics come first.
set ::clock_tree_built 1
read_sdc [require_file [require FLAT_SDC]]
set_propagated_clock [all_clocks]

# The channels cross between ctl_clk and ring_clk inside, which the top's
# own constraints leave out; these lines are the channel's own.
if {$mode eq "func"} {
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ctl_clk]
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ctl_clk]
  set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks ring_clk]
}

# Setup at slow, hold at both corners
set checks {}
if {$corner eq "slow"} {
  lappend checks setup max
}
lappend checks hold min

set out [open $report_file w]
puts $out "flat timing, mode $mode, corner $corner, channels {$channels}, parasitics [expr {$no_spef ? "none" : "read"}]"
close $out
set failed 0
set rows {}

foreach {check delay} $checks {
  set worst [sta::format_time [sta::worst_slack_cmd $delay] 4]
  set total [sta::format_time [sta::total_negative_slack_cmd $delay] 4]
  set violators [llength [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_file
  set detail [format "worst slack %.3f ns, total negative %.3f ns, %d endpoints below zero" $worst $total $violators]
  if {$worst >= 0.0} {
    puts "PASS $check $mode $corner: $detail"
  } else {
    puts "FAIL $check $mode $corner: $detail"
    lappend rows [format "%-24s flat %s slack %.3f ns in %s at %s, %d endpoints" flat_timing $check $worst $mode $corner $violators]
    incr failed
  }
}
# Clock pins of each channel in shift: the test clock reaches ring_clk and
# ctl_clk by separate branches, and the channel's hold repair allows the
# specification's window between them, each pin at its earliest against
# the other at its latest.
proc port_load {net_name} {
  set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input && is_hierarchical == 0"]
  if {[llength $loads] == 0} {
    puts "ERROR: nothing loads $net_name"
    exit 2
  }
  return [lindex $loads 0]
}
proc rise_window {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "ERROR: no clock arrival at [get_full_name $pin]"
    exit 2
  }
  return [list $early $late]
}
if {$mode eq "shift"} {
  set window [require FLAT_PIN_WINDOW]
  foreach channel $channels {
    lassign [rise_window [port_load $channel/ctl_clk]] ctl_early ctl_late
    lassign [rise_window [port_load $channel/ring_clk]] ring_early ring_late
    set after [expr {$ring_late - $ctl_early}]
    set before [expr {$ctl_late - $ring_early}]
    set detail [format "ring_clk up to %.3f ns after and %.3f ns before ctl_clk, window %.2f ns" $after $before $window]
    if {$after <= $window && $before <= $window} {
      puts "PASS window $mode $corner $channel: $detail"
    } else {
      puts "FAIL window $mode $corner $channel: $detail"
      lappend rows [format "%-24s %s clock pins in %s at %s: %s" flat_timing $channel $mode $corner $detail]
      incr failed
    }
  }
}
if {[info exists ::env(FLAT_PENDING)]} {
  set out [open $::env(FLAT_PENDING) w]
  foreach row $rows {
    puts $out $row
  }
  close $out
}
if {[llength $rows] > 0} {
  puts "rows for the pending list:\n[join $rows \n]"
}
puts "paths in $report_file"
exit [expr {$failed > 0}]
