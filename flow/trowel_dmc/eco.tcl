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

# Delay cells of a branch, named by the tree stage, and the pins that the
# branch feeds
proc branch_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc branch_loads {cells root_net skip} {
  set names {}
  foreach inst $cells {
    lappend names [$inst getName]
  }
  foreach inst $cells {
    set loads [load_iterms [[$inst findITerm X] getNet]]
    if {[lsearch -exact $names [[[lindex $loads 0] getInst] getName]] < 0} {
      return $loads
    }
  }
  set loads {}
  foreach iterm [load_iterms $root_net] {
    if {![regexp $skip [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Delay of a cell as OpenSTA measured it before the ECO
proc cell_delay {inst} {
  if {[dict exists $::delay_cell_delays [$inst getName]]} {
    return [dict get $::delay_cell_delays [$inst getName]]
  }
  return 0.0
}

# A delay cell comes out: its loads go back onto its input net
proc take_out {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [load_iterms $out] {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return $in
}

source [stage_path eco_clock tcl]

# The ring_clk trunk to the channels repeats the ctl_clk trunk and was held
# to it in shift by the tree stage, so it moves with it.
dict set clock_changes ring_pins [dict get $clock_changes trunk]
set ctl_root [mux_output u_ctl_clk_mux.u_mux]
set fab_root [mux_output u_fab_clk_mux.u_mux]
set ring_root [mux_output u_ring_clk_mux.u_mux]
set branches [list \
  trunk ctl_trunk_delay $ctl_root {^(?!ctl_trunk_root$)} \
  ring_pins ring_trunk_delay $ring_root {^(?!ring_trunk_root$)} \
  ctl ctl_tree_delay $ctl_root {^(ctl_trunk|sram_a_clk)} \
  fab fab_tree_delay $fab_root {^sram_b_clk} \
  ring ring_tree_delay $ring_root {^ring_trunk} \
  sram_a sram_a_clk_delay $ctl_root {^(?!sram_a_clk_spine$)} \
  sram_b sram_b_clk_delay $fab_root {^(?!sram_b_clk_spine$)}]

# Each branch moves by the change that OpenSTA asks for. The router's
# timer reads the long clock runs differently but agrees on differences, so
# the change is made against its own placement-based figures, one cell at a
# time: cells come out, the fastest first, while the branch is late, and
# delay cells go in while it is early.
set groups [dict create \
  trunk [get_pins u_ch*/ctl_clk] \
  ring_pins [get_pins u_ch*/ring_clk] \
  ctl [register_clock_pins ctl_clk] \
  fab [register_clock_pins fab_clk] \
  ring [register_clock_pins ring_clk] \
  sram_a [get_pins -hierarchical */A_CLK] \
  sram_b [get_pins -hierarchical */B_CLK]]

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
