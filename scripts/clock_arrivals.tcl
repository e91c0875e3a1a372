# Clock arrival at every sink of a level, flat across the channels, at one corner
#
# Run in sta with CLOCK_LEVEL (dmc_channel or trowel_dmc), CLOCK_CORNER (slow
# or fast), CLOCK_CHANNEL_NETLIST, CLOCK_TOP_NETLIST at the top, CLOCK_SDC and
# CLOCK_OUT. CLOCK_CHANNEL_SPEF and CLOCK_TOP_SPEF are read where given, and
# CLOCK_NO_SPEF=1 must be set to go without them.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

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

set level [require CLOCK_LEVEL]
set corner [require CLOCK_CORNER]
set out_file [require CLOCK_OUT]
set sdc_file [require_file [require CLOCK_SDC]]
set no_spef [env_or CLOCK_NO_SPEF 0]
set kit_ref [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# Libraries
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}

# Netlists and parasitics
read_verilog [require_file [require CLOCK_CHANNEL_NETLIST]]
set channels {}
if {$level eq "trowel_dmc"} {
  read_verilog [require_file [require CLOCK_TOP_NETLIST]]
  set channels {u_ch0 u_ch1 u_ch2 u_ch3}
}
link_design $level

read_sdc $sdc_file
set_propagated_clock [all_clocks]

set spef_count 0
if {$level eq "trowel_dmc" && [env_or CLOCK_TOP_SPEF ""] ne ""} {
  read_spef [require_file $::env(CLOCK_TOP_SPEF)]
  incr spef_count
}
if {[env_or CLOCK_CHANNEL_SPEF ""] ne ""} {
  set channel_spef [require_file $::env(CLOCK_CHANNEL_SPEF)]
  if {$level eq "trowel_dmc"} {
    foreach channel $channels {
      read_spef -path $channel $channel_spef
    }
  } else {
    read_spef $channel_spef
  }
  incr spef_count
}
set spef_needed [expr {$level eq "trowel_dmc" ? 2 : 1}]
if {$spef_count < $spef_needed && !$no_spef} {
  puts "ERROR: parasitics missing for $level; set CLOCK_NO_SPEF=1 to measure without wires"
  exit 2
}

# Sinks: register clock pins, the SRAMs' among them
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach master $sram_masters {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    foreach name {A_CLK B_CLK} {
      set pin [get_pins [get_full_name $inst]/$name]
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

set out [open $out_file w]
set netlists [env_or CLOCK_CHANNEL_NETLIST ""]
if {$level eq "trowel_dmc"} {
  lappend netlists $::env(CLOCK_TOP_NETLIST)
}
set parasitics {}
foreach name {CLOCK_CHANNEL_SPEF CLOCK_TOP_SPEF} {
  if {[env_or $name ""] ne "" && ($name ne "CLOCK_TOP_SPEF" || $level eq "trowel_dmc")} {
    lappend parasitics $::env($name)
  }
}
puts $out "# corner $corner, level $level, netlists {$netlists}, parasitics {[expr {$spef_count > 0 ? $parasitics : "none"}]}"
puts $out [join {kind pin clock arrival_ns} "\t"]

# Roots: the clock ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set arrival [get_property $source arrival_max_rise]
    puts $out [join [list root [get_full_name $source] [get_name $clock] [format %.4f $arrival]] "\t"]
  }
}

set count 0
set unclocked 0
dict for {name pin} $sinks {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "ERROR: no arrival at [get_full_name $pin]"
    exit 2
  }
  puts $out [join [list sink $name [join $clocks ,] [format %.4f $arrival]] "\t"]
  incr count
}
close $out
puts "clock arrivals: $count sinks written to $out_file, $unclocked sinks without a clock"
