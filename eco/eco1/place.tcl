# Channel ECO 1: legal places for the cells that the patch added, with all others locked
set eco_dir [file dirname [info script]]
set start_stage patch
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join $eco_dir .. .. flow dmc_channel setup.tcl]
source [file join $eco_dir .. .. flow dmc_channel schedule.tcl]
source [file join $eco_dir eco_common.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set names {}
set in [open [report_file cells_patch.txt]]
foreach line [split [read $in] "\n"] {
  if {[lindex $line 0] in {added changed}} {
    dict set names [lindex $line 1] 1
  }
}
close $in

# Timing-driven global placement of the new cells among the locked ones.
# Its own repair adds buffers and can take out new ones, so the cells are
# looked up again after it. A density above the core's 59% lets them settle
# between the locked cells.
remove_fillers
set status {}
foreach inst [$block getInsts] {
  if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}
set before [layout_snapshot]
global_placement -skip_initial_place -timing_driven -density 0.75
foreach name [dict keys $status] {
  [$block findInst $name] setPlacementStatus PLACED
}
set new {}
set buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $names [$inst getName]]} {
    lappend new $inst
  } elseif {![dict exists [lindex $before 1] [$inst getName]]} {
    lappend new $inst
    lappend buffers $inst
  }
}
set record [report_file cells_place.txt]
file delete $record
note_cells $record added $buffers "buffer of the timing-driven placement of the new logic"
place_only $new
check_placement -verbose

# Where the new cells stand: each one's distance to the farthest pin that it
# is wired to, and the pin
set out [open [report_file place_cells.rpt] w]
puts $out [format "%-44s %-16s %9s %9s %8s  %s" cell master x_um y_um far_um "farthest pin"]
foreach inst $new {
  lassign [inst_center $inst] x y
  set far 0
  set far_pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [inst_center [$other getInst]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance > $far} {
        set far $distance
        set far_pin [[$other getInst] getName]/[[$other getMTerm] getName]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $out [format "%-44s %-16s %9.2f %9.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($far) / $dbu}] $far_pin]
}
close $out
puts [exec cat [report_file place_cells.rpt]]

# Timing before routing: the released extraction on the nets that it holds,
# and placement estimates on the new ones
estimate_parasitics -placement
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner $::env(ECO_START_SPEF)
}
report_stage_timing place
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5 \
  -digits 3 > [report_file place_eco_paths.rpt]
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5 \
  -digits 3 >> [report_file place_eco_paths.rpt]

save_stage place
