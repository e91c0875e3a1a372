# Top ECO round that sets the scheduled clock branches, the reorder SRAMs'
# A_CLK and B_CLK, at their planned offset. ECO_CLOCK_IN is the record that
# eco_clock.tcl wrote in its schedule scope on the routed result: the
# change that each branch needs for the mean of its pins to stand at the
# plan from the mean of the top's registers on the same clock. Branches
# within 30 ps are left alone: a branch moves in steps of 50 to 60 ps (one
# buffer more or less, or a buffer of another size), so that is its nearest
# step. With no branch to move, or no edit that brings one nearer its plan,
# the round ends without writing. The change is made against the session's
# placement-based figures, as in the ECO stage, and only the nets whose
# pins changed or whose cells moved are routed again.
set start_stage eco
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] branches.tcl]
set_propagated_clock [all_clocks]

set round [env_or ECO_ROUND 1]
source $::env(ECO_CLOCK_IN)
set tolerance 0.03
set moves {}
foreach branch {sram_a sram_b} {
  set change [dict get $clock_changes $branch]
  if {abs($change) > $tolerance} {
    dict set moves $branch $change
  }
}
if {[dict size $moves] == 0} {
  puts "eco schedule round $round: every scheduled branch within [expr {$tolerance * 1000}] ps of its plan, nothing changed"
  exit 0
}

foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing eco_schedule${round}_start

set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules $platform_dir/rcx_patterns.rules
set groups [clock_branch_pins]

set ::latency_scene slow
remove_fillers
set before [layout_snapshot]
global_route -start_incremental
estimate_parasitics -placement
set edits {}
foreach {branch prefix root skip} [clock_branches] {
  if {![dict exists $moves $branch]} continue
  set pins [dict get $groups $branch]
  set now [mean_latency $pins]
  set target [expr {$now + [dict get $moves $branch]}]
  lappend edits {*}[set_branch $branch $prefix $root $skip $pins $target]
  puts [format "eco schedule round %d: %s from %.3f to %.3f ns by estimate, target %.3f" \
    $round $branch $now [mean_latency $pins] $target]
}
if {[llength $edits] == 0} {
  puts "eco schedule round $round: no edit brings a branch nearer its plan, nothing changed"
  exit 0
}
puts "eco schedule round $round: clock branches changed: $edits"

# Only the changed cells were placed anew: the legalizer moves what
# overlaps, and every net on a cell that changed or moved is routed again
detailed_placement
set unwired 0
foreach net [touched_nets $before] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc [report_file eco_schedule${round}_drc.rpt] -bottom_routing_layer Metal2 \
  -top_routing_layer TopMetal1 -verbose 1
puts "eco schedule round $round: $unwired nets routed again"
filler_placement $filler_cells
global_connect
check_antennas -report_file [report_file eco_schedule${round}_antenna.rpt]
detailed_route -check_only -output_drc [report_file eco_schedule${round}_check_drc.rpt]

# Extraction drops the router's patches, so the stage is saved first
save_stage eco
extract_parasitics -ext_model_file $rules
write_spef [stage_path eco spef]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing eco_schedule$round
