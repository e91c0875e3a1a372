# Channel partition clock tree with the skew schedule
set start_stage place
set pnr_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] schedule.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Slack on either side of the scheduled groups, with ideal clocks
estimate_parasitics -placement
report_group_slack $schedule [report_file cts_group_slack.rpt]

# Balanced tree for every sink
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -buf_list $clock_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree's first net, behind the buffer at the clock port
set root_buffer [[lindex [[$block findNet ctl_clk] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm X] getNet]
set anchor [$root_buffer getLocation]

set tuned {}
set early {}
dict for {group plan} $schedule {
  if {$plan < 0} {
    dict set early $group $plan
  }
}

# Largest error of the early groups; positive where a group is too late
proc early_error {} {
  set worst -1e9
  dict for {group plan} $::early {
    set worst [expr {max($worst, [group_error $group $plan])}]
  }
  return $worst
}

# Early groups get a tree of their own from the first net, or from the
# clock port's own net where that is still too late
dict for {group plan} $early {
  set sinks [schedule_sinks $group]
  set net [odb::dbNet_create $block ctl_clk_$group]
  $net setSigType CLOCK
  set group_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${group}_clock_root]
  [$group_root findITerm A] connect $root_net
  [$group_root findITerm X] connect $net
  $group_root setLocation {*}$anchor
  $group_root setPlacementStatus PLACED
  set old_nets {}
  foreach iterm $sinks {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  puts "skew schedule: $group, [llength $sinks] sinks, [remove_idle_buffers [lsort -unique $old_nets]] idle buffers removed"
  global_connect
  clock_tree_synthesis -clk_nets [$net getName] -sink_clustering_size 8 -buf_list $clock_cells
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  if {[group_error $group $plan] > 0.03} {
    [$group_root findITerm A] disconnect
    [$group_root findITerm A] connect [$block findNet ctl_clk]
    estimate_parasitics -placement
  }
  set_dont_touch [get_cells ${group}_clock_root]
}

# A group that is late even from the port's net gets the rest of the tree
# delayed instead, by a delay cell ahead of its first buffer
if {[early_error] > 0.03} {
  set delay [insert_delay [get_pins [$root_buffer getName]/A] ctl_clk 0]
  tune_delay $delay early_error
  dict set tuned ctl_clk $delay
}

# Delay cells ahead of each early tree set its offset
dict for {group plan} $early {
  set error [group_error $group $plan]
  for {set stage 0} {$error < -0.03 && $stage < 4} {incr stage} {
    unset_dont_touch [get_cells ${group}_clock_root]
    set delay [insert_delay [get_pins ${group}_clock_root/A] $group $stage]
    set_dont_touch [get_cells ${group}_clock_root]
    set error [tune_delay $delay [list group_error $group $plan]]
    dict set tuned $group $delay
  }
  puts [format "skew schedule: %s planned %.2f ns, off by %+.3f ns" $group $plan $error]
}

# Late groups: a delay cell on each leaf net before the group's sinks
dict for {group plan} $schedule {
  if {$plan <= 0} continue
  set leaves {}
  foreach iterm [schedule_sinks $group] {
    dict lappend leaves [[$iterm getNet] getName] [iterm_pins [list $iterm]]
  }
  set delay {}
  set index 0
  dict for {leaf pins} $leaves {
    lappend delay {*}[insert_delay $pins ${group}_$index ""]
    incr index
  }
  tune_delay $delay [list group_error $group $plan]
  set error [tune_leaves $delay $group $plan]
  dict set tuned $group $delay
  puts [format "skew schedule: %s planned %.2f ns on %d leaf nets, off by %+.3f ns" $group $plan $index $error]
}

# In shift both clock ports carry scan_clk, which times the paths between
# the ring node and the rest of the channel. Delay cells ahead of ring_clk's
# tree put its sinks at the mean of ctl_clk's unscheduled sinks, so that
# hold on those paths does not meet the difference of the two trees.
set ring_root [lindex [get_pins -of_objects [get_nets ring_clk] -filter "direction == input"] 0]
set error [ring_offset]
for {set stage 0} {$error < -0.03 && $stage < 4} {incr stage} {
  set ahead [get_cells -of_objects $ring_root]
  unset_dont_touch $ahead
  set delay [insert_delay [list $ring_root] ring_clk $stage]
  set_dont_touch $ahead
  set error [tune_delay $delay ring_offset]
  dict lappend tuned ring_clk {*}$delay
  set ring_root [get_pins [[lindex $delay 0] getName]/A]
}
puts [format "skew schedule: ring_clk off ctl_clk by %+.3f ns" $error]
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Setup repair moves the tree's loads, so the delay cells are sized again
# before hold is repaired at both corners, with 0.1 ns in hand into the SRAMs
estimate_parasitics -placement
repair_timing -setup
dict for {group delay} $tuned {
  switch $group {
    ctl_clk { tune_delay $delay early_error }
    ring_clk { tune_delay [lindex $delay end] ring_offset }
    default {
      set plan [dict get $schedule $group]
      if {$plan > 0} {
        tune_leaves $delay $group $plan
      } else {
        tune_delay $delay [list group_error $group $plan]
      }
    }
  }
}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_clock_latency > [report_file cts_latency.rpt]
report_schedule $schedule [report_file cts_schedule.rpt]
report_stage_timing cts
save_stage cts
