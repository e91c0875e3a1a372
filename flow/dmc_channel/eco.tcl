# Channel partition ECO on the routed database: the last setup, hold and
# limit misses are repaired, and only the nets that changed are routed again.
# ECO_PASS=shift repeats it on its own result under the shift constraints,
# and ECO_PASS=setup then repairs setup alone under the functional ones.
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

# Pins of every signal net, and the master and place of every cell
proc layout_snapshot {} {
  set nets {}
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $nets $cells]
}

# Nets whose pins changed, or whose cells moved or changed size
proc touched_nets {before} {
  lassign $before nets cells
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  return $touched
}

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
report_stage_timing ${tag}_start
set before_count [misses]
puts "eco: $before_count kinds of miss on the routed channel in $eco_pass"

if {$before_count > 0} {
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
report_schedule $schedule [report_file ${tag}_schedule.rpt]
report_stage_timing $tag
