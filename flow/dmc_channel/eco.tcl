# Channel partition ECO on the routed database: the last setup, hold and
# limit misses are repaired, and only the nets that changed are routed again.
# ECO_PASS=shift repeats it on its own result under the shift constraints,
# and ECO_PASS=setup then repairs setup alone under the functional ones.
# The functional pass also sets again the skew schedule's groups that the
# routed figures put off their plan, and the last pass checks every
# scheduled sink.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
set start_stage [expr {$eco_pass eq "func" ? "route" : "eco"}]
set tag [expr {$eco_pass eq "func" ? "eco" : "eco_$eco_pass"}]
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] schedule.tcl]
set_propagated_clock [all_clocks]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path $start_stage spef]
}

# In shift, the crossings between the two clock ports are timed against the
# window that the top may deliver between them. Output ports keep the
# functional repair: with both corners loaded their budgets count from one
# reference, and the fast corner reads them worse than sign-off does.
if {$eco_pass eq "shift"} {
  set_false_path -hold -to [all_outputs]
}

proc misses {} {
  set count 0
  if {[sta::worst_slack -max] < 0} { incr count }
  if {[sta::worst_slack -min] < 0} { incr count }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  return $count
}

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
report_stage_timing ${tag}_start
set before_count [misses]
puts "eco: $before_count kinds of miss on the routed channel in $eco_pass"

# The functional pass also sets again any group of the skew schedule whose
# mean stands more than 20 ps from its plan on the routed figures. The
# repairs move no clock cell (the delay cells are kept from them), so what
# this pass leaves is checked after the last pass.
set moves {}
if {$eco_pass eq "func"} {
  set moves [schedule_moves 0.02]
  puts "eco: schedule groups to set again: [expr {[dict size $moves] ? $moves : {none}}]"
}

if {$before_count > 0 || [dict size $moves] > 0} {
  set before [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design
  if {$eco_pass eq "setup"} {
    # The shift pass buffers the hold of the crossings between ring_clk and
    # ctl_clk, which in func are paths of one ctl_clk period that it does
    # not time. No buffer is taken out here, so that its hold repair stays.
    repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
  } else {
    repair_timing -setup
    repair_timing -hold -hold_margin 0.05
  }
  if {[dict size $moves] > 0} {
    close_schedule $moves
  }
  detailed_placement
  set touched [touched_nets $before]
  set unwired 0
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: [llength $touched] nets touched, $unwired wires removed"
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc [report_file ${tag}_drc.rpt] -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
  check_antennas -report_file [report_file ${tag}_antenna.rpt]
}

# Extraction drops the router's patches, so the stage is saved first
save_stage eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path eco spef]

# Both corners are timed on the written SPEF: in this session the
# extraction is not annotated to every corner
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing $tag

# The schedule is timed in func only: in shift the test clock replaces
# ctl_clk. After the last pass every scheduled sink must stand within
# 0.10 ns of its plan, which leaves 50 ps of the specification's 150 ps for
# the difference between this extraction and sign-off's.
if {$eco_pass ne "shift"} {
  set worst_sink [report_schedule $schedule [report_file ${tag}_schedule.rpt]]
  if {$eco_pass eq "setup" && $worst_sink > 0.10} {
    error "eco: a scheduled sink stands [format %.3f $worst_sink] ns from its plan after the last pass, limit 0.10 ns"
  }
}
