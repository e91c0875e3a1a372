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

# Achieved offsets against the plan: each group's mean and its worst sink.
# Returns the largest error of any sink.
proc report_schedule {schedule file} {
  set offsets [schedule_offsets $schedule]
  set reference [dict get $offsets reference]
  set out [open $file w]
  puts $out [format "unscheduled ctl_clk sinks: mean arrival %.3f ns" $reference]
  puts $out [format "ring_clk sinks: %+.3f ns from that mean" [ring_offset]]
  puts $out [format "%-18s %6s %8s %8s %7s %9s %7s %9s %9s" group sinks planned achieved error sink_error \
    latest slew_max hold_in]
  set worst_error 0.0
  set worst_sink 0.0
  dict for {group plan} $schedule {
    set pins [iterm_pins [schedule_sinks $group]]
    set achieved [dict get $offsets $group]
    set latest 0.0
    set slew 0.0
    set sink_error 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      set error [expr {$arrival - $reference - $plan}]
      if {abs($error) > abs($sink_error)} {
        set sink_error $error
      }
    }
    set data [data_pins $pins]
    set hold [get_property [lindex [find_timing_paths -to $data -path_delay min -sort_by_slack] 0] slack]
    set error [expr {$achieved - $plan}]
    set worst_error [expr {max($worst_error, abs($error))}]
    set worst_sink [expr {max($worst_sink, abs($sink_error))}]
    puts $out [format "%-18s %6d %8.3f %8.3f %7.3f %9.3f %7.3f %9.3f %9.3f" $group [llength $pins] $plan $achieved \
      $error $sink_error $latest $slew $hold]
  }
  puts $out [format "worst offset error %.3f ns" $worst_error]
  puts $out [format "worst sink error %.3f ns" $worst_sink]
  close $out
  puts [exec cat $file]
  return $worst_sink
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

# Sizing of the groups' delay cells, shared by the tree stage and the ECO

set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# A cell ahead of the given clock pins, to be sized by tune_delay; returns
# the new cells
proc insert_delay {pins group stage} {
  set name ${group}_clock_delay$stage
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins -buffer_name $name -net_name ${name}_net
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc group_error {group plan} {
  return [expr {[dict get [schedule_offsets $::schedule] $group] - $plan}]
}

# Every delay cell in turn; the one that brings the measure nearest 0 stays
proc tune_delay {insts measure} {
  unset_dont_touch $insts
  set best ""
  set best_error 1e9
  foreach cell $::delay_cells {
    foreach inst $insts {
      replace_cell [$inst getName] $cell
    }
    estimate_parasitics -placement
    set error [{*}$measure]
    puts [format "skew schedule: %s with %s, error %+.3f ns" $measure $cell $error]
    if {abs($error) < abs($best_error)} {
      set best $cell
      set best_error $error
    }
  }
  foreach inst $insts {
    replace_cell [$inst getName] $best
  }
  set_dont_touch $insts
  estimate_parasitics -placement
  return $best_error
}

# Each leaf's delay cell on its own, so that the sinks of every leaf and
# not only the group's mean come near the plan; returns the group's error
proc leaf_error {pins reference plan} {
  return [expr {[mean_arrival $pins] - $reference - $plan}]
}

proc tune_leaves {insts group plan} {
  set reference [dict get [schedule_offsets $::schedule] reference]
  foreach inst $insts {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    tune_delay [list $inst] [list leaf_error [iterm_pins $loads] $reference $plan]
  }
  return [group_error $group $plan]
}


# The groups whose mean is more than TOLERANCE from the plan on the
# parasitics loaded now, with their errors
proc schedule_moves {tolerance} {
  set offsets [schedule_offsets $::schedule]
  set moves {}
  dict for {group plan} $::schedule {
    set error [expr {[dict get $offsets $group] - $plan}]
    if {abs($error) > $tolerance} {
      dict set moves $group $error
    }
  }
  return $moves
}

# The delay cells that set a group: the one that drives the early tree's
# root, or the one on each leaf net of a late group
proc group_delay_cells {group} {
  set cells {}
  set block [ord::get_db_block]
  set root [$block findInst ${group}_clock_root]
  if {$root ne "NULL"} {
    set driver [[[$root findITerm A] getNet] getITerms]
    foreach iterm $driver {
      if {[$iterm isOutputSignal] && [string match ${group}_clock_delay* [[$iterm getInst] getName]]} {
        lappend cells [$iterm getInst]
      }
    }
    return $cells
  }
  foreach inst [$block getInsts] {
    if {[regexp "^${group}_\[0-9\]+_clock_delay" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# A delay cell comes out: its loads go back onto its input net
proc take_out_delay {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc shifted_error {measure shift} {
  return [expr {[{*}$measure] + $shift}]
}

# Set again the groups in MOVES (group and error on the routed parasitics):
# their delay cells are sized on placement-based figures for the change
# that the routed figures ask for, each leaf's cell on its own in a late
# group. The routed figures come back only after routing and extraction.
proc close_schedule {moves} {
  estimate_parasitics -placement
  dict for {group routed} $moves {
    set plan [dict get $::schedule $group]
    set cells [group_delay_cells $group]
    set shift [expr {$routed - [group_error $group $plan]}]
    if {[llength $cells] == 0 && $plan < 0 && $routed < 0} {
      # An early tree with no delay cell gets one ahead of its root, and
      # loses it again if no size comes nearer the plan
      set root [[ord::get_db_block] findInst ${group}_clock_root]
      unset_dont_touch $root
      set cells [insert_delay [get_pins ${group}_clock_root/A] $group close]
      set_dont_touch $root
      set error [tune_delay $cells [list shifted_error [list group_error $group $plan] $shift]]
      if {abs($error) >= abs($routed)} {
        unset_dont_touch $cells
        unset_dont_touch $root
        take_out_delay [lindex $cells 0]
        set_dont_touch $root
        estimate_parasitics -placement
        set error $routed
      }
      puts [format "skew schedule: %s %+.3f ns from plan on the routed figures, sized for %+.3f" $group $routed $error]
      continue
    }
    if {[llength $cells] == 0} {
      error "skew schedule: group $group has no delay cells to size"
    }
    if {$plan > 0} {
      set reference [dict get [schedule_offsets $::schedule] reference]
      foreach inst $cells {
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
          if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
          }
        }
        tune_delay [list $inst] [list shifted_error [list leaf_error [iterm_pins $loads] $reference $plan] $shift]
      }
      set error [expr {[group_error $group $plan] + $shift}]
    } else {
      set error [tune_delay $cells [list shifted_error [list group_error $group $plan] $shift]]
    }
    puts [format "skew schedule: %s %+.3f ns from plan on the routed figures, sized for %+.3f" $group $routed $error]
  }
}
