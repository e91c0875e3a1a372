# Top ECO on the routed database. The clock branches are first set again to
# the latencies that OpenSTA gives on the kit's extraction (eco_clock.tcl),
# then the last setup, hold and limit misses are repaired on extracted
# parasitics, and only what changed is routed again.
set start_stage route
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
set_propagated_clock [all_clocks]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path route spef]
}
report_stage_timing eco_start

set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules $platform_dir/rcx_patterns.rules

source [file join [file dirname [info script]] branches.tcl]
source [stage_path eco_clock tcl]

# The ring_clk trunk to the channels repeats the ctl_clk trunk and was held
# to it in shift by the tree stage, so it moves with it.
dict set clock_changes ring_pins [dict get $clock_changes trunk]
set branches [clock_branches]

# Each branch moves by the change that OpenSTA asks for. The router's
# timer reads the long clock runs differently but agrees on differences, so
# the change is made against its own placement-based figures, one cell at a
# time: cells come out, the fastest first, while the branch is late, and
# delay cells go in while it is early.
set groups [clock_branch_pins]

set ::latency_scene slow
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
set touched {}
set edits {}
foreach {branch prefix root skip} $branches {
  set change [dict get $clock_changes $branch]
  if {abs($change) < 0.05} continue
  set pins [dict get $groups $branch]
  set target [expr {[mean_latency $pins] + $change}]
  set loads [branch_loads [branch_cells $prefix] $root $skip]
  lappend touched [[[lindex $loads 0] getNet] getName]
  while {[mean_latency $pins] > $target + 0.03} {
    set cells [branch_cells $prefix]
    if {[llength $cells] == 0} break
    set inst [lindex $cells 0]
    foreach cell $cells {
      if {[cell_delay $cell] < [cell_delay $inst]} {
        set inst $cell
      }
    }
    lappend edits "$branch -[[$inst getMaster] getName]"
    lappend touched [[take_out $inst] getName]
    estimate_parasitics -placement
  }
  set loads [branch_loads [branch_cells $prefix] $root $skip]
  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [iterm_name $iterm]
  }
  foreach step [delay_branch [string range $prefix 0 end-6] $load_pins $pins $target] {
    lappend edits "$branch +[lindex $step 0]"
  }
  foreach inst [branch_cells $prefix] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
puts "eco: clock branches changed: $edits"
detailed_placement
set unwired 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc [report_file eco_clock_drc.rpt] -bottom_routing_layer Metal2 \
  -top_routing_layer TopMetal1 -verbose 1
puts "eco: $unwired clock nets routed again"

# Setup, hold and limits on extracted parasitics, with margins for what
# sign-off reads worse on long runs: slews up to 10%, and long scan outputs
# up to 0.1 ns
repair_routed 0.15 0.05 $rules
filler_placement $filler_cells
global_connect
check_antennas -report_file [report_file eco_antenna.rpt]
detailed_route -check_only -output_drc [report_file eco_drc.rpt]

# Extraction drops the router's patches, so the stage is saved first
save_stage eco
extract_parasitics -ext_model_file $rules
write_spef [stage_path eco spef]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing eco
