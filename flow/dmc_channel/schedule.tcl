# Channel skew schedule: the sinks of each group and the achieved offsets

set schedule_table [file join [file dirname [info script]] .. .. doc spec.rst]
set schedule [read_skew_schedule $schedule_table channel]

# Queue fields written only when a request arrives: row, bank (also one-hot),
# column block and end, arrival stamp and age matrix
set queue_arrival_fields {row_q bank_q bank_hot_q col_high_q col_end_q stamp_q older_q}

proc schedule_sinks {group} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    switch $group {
      wbuf_sram {
        if {[string match {u_wbuf.u_sram_*.u_macro} $name] && [$master isBlock]} {
          lappend sinks [$inst findITerm A_CLK] [$inst findITerm B_CLK]
        }
      }
      queue_arrival {
        if {[regexp {^u_queue\.([a-z_]+)\\?\[} $name -> field] && $field in $::queue_arrival_fields
            && [$master isSequential]} {
          lappend sinks [$inst findITerm CLK]
        }
      }
      command_register {
        if {[regexp {^u_sched\.cmd_[a-z]+(\\?\[|\$)} $name] && [$master isSequential]} {
          lappend sinks [$inst findITerm CLK]
        }
      }
      default {
        error "skew schedule: no sinks known for group $group"
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "skew schedule: group $group has no sinks"
  }
  return $sinks
}

# Offset of each group from the mean of the unscheduled ctl_clk sinks, at
# the slowest corner that is loaded
proc schedule_offsets {schedule} {
  set scheduled {}
  set groups {}
  dict for {group plan} $schedule {
    set pins [iterm_pins [schedule_sinks $group]]
    dict set groups $group $pins
    lappend scheduled {*}$pins
  }
  set reference [mean_arrival [unscheduled_pins ctl_clk $scheduled]]
  set offsets [dict create reference $reference]
  dict for {group pins} $groups {
    dict set offsets $group [expr {[mean_arrival $pins] - $reference}]
  }
  return $offsets
}

# Functional data inputs behind the given clock pins: D of a flop, every
# other input of a macro
proc data_pins {clocks} {
  set data {}
  foreach pin $clocks {
    set inst [get_cells -of_objects $pin]
    set d [get_pins -quiet [get_name $inst]/D]
    if {[llength $d] > 0} {
      lappend data $d
      continue
    }
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $input is_clock]} {
        lappend data $input
      }
    }
  }
  return [lsort -unique $data]
}

# Mean arrival of ring_clk's sinks less that of ctl_clk's unscheduled sinks
proc ring_offset {} {
  set scheduled {}
  dict for {group plan} $::schedule {
    lappend scheduled {*}[iterm_pins [schedule_sinks $group]]
  }
  return [expr {[mean_arrival [all_registers -clock ring_clk -clock_pins]]
    - [mean_arrival [unscheduled_pins ctl_clk $scheduled]]}]
}

proc report_schedule {schedule file} {
  set offsets [schedule_offsets $schedule]
  set reference [dict get $offsets reference]
  set out [open $file w]
  puts $out [format "unscheduled ctl_clk sinks: mean arrival %.3f ns" $reference]
  puts $out [format "ring_clk sinks: %+.3f ns from that mean" [ring_offset]]
  puts $out [format "%-18s %6s %8s %8s %7s %7s %9s %9s" group sinks planned achieved error latest slew_max hold_in]
  set worst_error 0.0
  dict for {group plan} $schedule {
    set pins [iterm_pins [schedule_sinks $group]]
    set achieved [dict get $offsets $group]
    set latest 0.0
    set slew 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set data [data_pins $pins]
    set hold [get_property [lindex [find_timing_paths -to $data -path_delay min -sort_by_slack] 0] slack]
    set error [expr {$achieved - $plan}]
    set worst_error [expr {max($worst_error, abs($error))}]
    puts $out [format "%-18s %6d %8.3f %8.3f %7.3f %7.3f %9.3f %9.3f" $group [llength $pins] $plan $achieved \
      $error $latest $slew $hold]
  }
  puts $out [format "worst offset error %.3f ns" $worst_error]
  close $out
  puts [exec cat $file]
  return $worst_error
}

# Worst setup slack into each group's registers and out of them, which
# sizes the offsets of the groups that the SRAM views do not fix
proc report_group_slack {schedule file} {
  set out [open $file w]
  puts $out [format "%-18s %6s %9s %9s %9s" group sinks slack_in slack_out balance]
  dict for {group plan} $schedule {
    set clocks [iterm_pins [schedule_sinks $group]]
    set data [data_pins $clocks]
    set slack_in [get_property [lindex [find_timing_paths -to $data -path_delay max -sort_by_slack] 0] slack]
    set slack_out [get_property [lindex [find_timing_paths -from $clocks -path_delay max -sort_by_slack] 0] slack]
    puts $out [format "%-18s %6d %9.3f %9.3f %9.3f" $group [llength $clocks] $slack_in $slack_out \
      [expr {($slack_out - $slack_in) / 2}]]
  }
  close $out
  puts [exec cat $file]
}
