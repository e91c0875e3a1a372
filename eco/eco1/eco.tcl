# Channel ECO 1 on its own routed result: the misses that extraction shows
# are repaired as the released ECO stage repairs them, with every older cell
# locked, and only the nets that changed are routed again. ECO_ROUND=N
# repeats the functional pass on the result of round N-1, and ECO_PASS=shift
# runs it last under the shift constraints.
set eco_dir [file dirname [info script]]
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start_stage [expr {$eco_pass eq "shift" || $eco_round > 1 ? "eco" : "route"}]
set tag [expr {$eco_pass eq "shift" ? "eco_shift" : "eco_$eco_round"}]
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join $eco_dir .. .. flow dmc_channel setup.tcl]
source [file join $eco_dir .. .. flow dmc_channel schedule.tcl]
source [file join $eco_dir eco_common.tcl]
set_propagated_clock [all_clocks]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path $start_stage spef]
}

if {$eco_pass eq "shift"} {
  set_false_path -hold -to [all_outputs]
}

# The functional rounds aim past zero setup slack. On the new long wires
# sign-off, with its OCV, reads setup about 0.14 ns worse than this session,
# and the release was signed off with 0.374 ns to spare.
set setup_margin [expr {$eco_pass eq "shift" ? 0.0 : 0.3}]

report_stage_timing ${tag}_start
set before_count [misses]
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -max] < $setup_margin} {
  incr before_count
}
puts "eco: $before_count kinds of miss on the routed patch in $eco_pass"

set record [report_file cells_${tag}.txt]
file delete $record
if {$before_count > 0} {
  set before [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.05
  set changed [changed_cells $before]
  foreach inst $changed {
    set kind [change_kind $before $inst]
    note_cells $record $kind [list $inst] "$kind by the repair of setup, hold or limits on extracted wires in $eco_pass"
  }
  place_only $changed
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

foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_schedule $schedule [report_file ${tag}_schedule.rpt]
report_stage_timing $tag
