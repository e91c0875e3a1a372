# Channel ECO 1: setup, hold and limits repaired on the placed patch, as the
# released ECO stage repairs them. ECO_PASS=shift repeats it on its own
# result under the shift constraints.
set eco_dir [file dirname [info script]]
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
set start_stage [expr {$eco_pass eq "shift" ? "repair" : "place"}]
set tag [expr {$eco_pass eq "shift" ? "repair_shift" : "repair"}]
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join $eco_dir .. .. flow dmc_channel setup.tcl]
source [file join $eco_dir .. .. flow dmc_channel schedule.tcl]
source [file join $eco_dir eco_common.tcl]
set_propagated_clock [all_clocks]

# The released extraction holds every net that the patch left alone. The
# nets that it changed or added take placement estimates.
estimate_parasitics -placement
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner $::env(ECO_START_SPEF)
}

# As in the released ECO stage: in shift, output ports keep the functional repair
if {$eco_pass eq "shift"} {
  set_false_path -hold -to [all_outputs]
}

report_stage_timing ${tag}_start
set before_count [misses]
puts "repair: $before_count kinds of miss on the placed patch in $eco_pass"

set record [report_file cells_${tag}.txt]
file delete $record
if {$before_count > 0} {
  set before [layout_snapshot]
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin 0.05
  set changed [changed_cells $before]
  foreach inst $changed {
    set kind [change_kind $before $inst]
    note_cells $record $kind [list $inst] "$kind by the repair of setup, hold or limits in $eco_pass"
  }
  place_only $changed
  check_placement -verbose
  estimate_parasitics -placement
  foreach spef_corner $pnr_corners {
    read_spef -corner $spef_corner $::env(ECO_START_SPEF)
  }
}

report_stage_timing $tag
save_stage repair
