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

# Top-level parameter overrides (name=value), for sizing runs only
set overrides {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach parameter $::env(SYNTH_PARAMS) {
    lappend overrides -parameter $parameter
  }
}
read_rtl -top $top {*}$overrides {*}$::env(SYNTH_RTL)

# Units kept apart, for a count of cells by unit
set units {}
if {[info exists ::env(SYNTH_KEEP)]} {
  set units $::env(SYNTH_KEEP)
}
if {$units ne ""} {
  set_keep_hierarchy $units
}
link_design $top

# Synthesis renames kept modules by their parameters, so the unit of each instance is noted here.
set unit_of {}
foreach instance [get_cells -quiet -hierarchical -filter "is_hierarchical" *] {
  set module [get_property $instance ref_name]
  foreach unit $units {
    if {$module eq $unit || [string match ${unit}__* $module]} {
      dict set unit_of [get_full_name $instance] $unit
    }
  }
}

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
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Each cell counts in the innermost kept unit around it, or else in the level's own logic.
set groups [concat $units [list $top]]
foreach group $groups {
  foreach kind {instances cells logic buffers ties macros registers} {
    set count($group,$kind) 0
  }
}
set count($top,instances) 1
foreach path [dict keys $unit_of] {
  incr count([dict get $unit_of $path],instances)
}
set area 0.0
foreach cell [get_cells -hierarchical *] {
  set full_name [get_full_name $cell]
  set group $top
  set path $full_name
  while {[set cut [string last / $path]] > 0} {
    set path [string range $path 0 [expr {$cut - 1}]]
    if {[dict exists $unit_of $path]} {
      set group [dict get $unit_of $path]
      break
    }
  }
  incr count($group,cells)

  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[get_property $cell is_buffer]} {
    incr count($group,buffers)
  } elseif {[string match sg13g2_tie* $name]} {
    incr count($group,ties)
  } else {
    incr count($group,logic)
    if {[get_property $cell is_macro]} {
      incr count($group,macros)
    } elseif {[dict exists $registers $full_name]} {
      incr count($group,registers)
    }
  }
}
foreach kind {cells logic buffers ties macros registers} {
  set total($kind) 0
  foreach group $groups {
    incr total($kind) $count($group,$kind)
  }
}

# Units as kept, one row each, with the level's own logic last
if {$units ne ""} {
  set table [open $out/units.txt w]
  puts $table [format "%-14s %9s %8s %8s %8s %5s %7s %9s" \
    unit instances cells logic buffers ties macros registers]
  foreach group $groups {
    if {$group ne $top && ($count($group,instances) == 0 || $count($group,cells) == 0)} {
      error "kept unit $group has no instance or no cells in $top"
    }
    puts $table [format "%-14s %9d %8d %8d %8d %5d %7d %9d" $group $count($group,instances) \
      $count($group,cells) $count($group,logic) $count($group,buffers) $count($group,ties) \
      $count($group,macros) $count($group,registers)]
  }
  puts $table [format "%-14s %9s %8d %8d %8d %5d %7d %9d" total "" $total(cells) $total(logic) \
    $total(buffers) $total(ties) $total(macros) $total(registers)]
  close $table
}

set summary [open $out/summary.txt w]
puts $summary "logic_cells $total(logic)"
puts $summary "macros $total(macros)"
puts $summary "buffers $total(buffers)"
puts $summary "ties $total(ties)"
puts $summary "registers $total(registers)"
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
