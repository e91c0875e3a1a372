# Clock branches of the routed top: the delay cells that the tree stage put
# ahead of each branch, and the edits that the ECO stages make to them.
# Sourced by the ECO stages after setup.tcl and clock.tcl.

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


# Each clock branch of the top: name, prefix of its delay cells, the net
# that feeds it, and the loads of that net that belong to other branches
proc clock_branches {} {
  set ctl_root [mux_output u_ctl_clk_mux.u_mux]
  set fab_root [mux_output u_fab_clk_mux.u_mux]
  set ring_root [mux_output u_ring_clk_mux.u_mux]
  return [list \
    trunk ctl_trunk_delay $ctl_root {^(?!ctl_trunk_root$)} \
    ring_pins ring_trunk_delay $ring_root {^(?!ring_trunk_root$)} \
    ctl ctl_tree_delay $ctl_root {^(ctl_trunk|sram_a_clk)} \
    fab fab_tree_delay $fab_root {^sram_b_clk} \
    ring ring_tree_delay $ring_root {^ring_trunk} \
    sram_a sram_a_clk_delay $ctl_root {^(?!sram_a_clk_spine$)} \
    sram_b sram_b_clk_delay $fab_root {^(?!sram_b_clk_spine$)}]
}

# The clock pins that each branch feeds
proc clock_branch_pins {} {
  return [dict create \
    trunk [get_pins u_ch*/ctl_clk] \
    ring_pins [get_pins u_ch*/ring_clk] \
    ctl [register_clock_pins ctl_clk] \
    fab [register_clock_pins fab_clk] \
    ring [register_clock_pins ring_clk] \
    sram_a [get_pins -hierarchical */A_CLK] \
    sram_b [get_pins -hierarchical */B_CLK]]
}

# Delay of a cell of a branch on the parasitics loaded now
proc cell_delay_now {inst} {
  set name [$inst getName]
  return [expr {[rise_latency [get_pins $name/X]] - [rise_latency [get_pins $name/A]]}]
}

# Set a branch to TARGET, the mean arrival at its PINS on the parasitics
# loaded now (placement estimates): cells come out while it is late, the
# one whose delay is nearest the excess first; delay cells go in while it is
# early, and one buffer more where it is still early by more than 30 ps;
# then each of its cells tries every delay master, and the one that brings
# the mean nearest the target stays. The added buffer comes out again if
# the branch ends no nearer the target with it. Returns the edits.
set branch_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1}

proc branch_load_pins {prefix root skip} {
  set load_pins {}
  foreach iterm [branch_loads [branch_cells $prefix] $root $skip] {
    lappend load_pins [iterm_name $iterm]
  }
  return $load_pins
}

# Each cell of a branch tries every delay master; the nearest stays
proc size_branch {branch prefix pins target} {
  set edits {}
  foreach inst [branch_cells $prefix] {
    set name [$inst getName]
    set kept [[$inst getMaster] getName]
    set best [expr {abs([mean_latency $pins] - $target)}]
    foreach master $::branch_masters {
      if {$master eq $kept} continue
      replace_cell $name $master
      estimate_parasitics -placement
      set miss [expr {abs([mean_latency $pins] - $target)}]
      if {$miss < $best - 0.002} {
        lappend edits "$branch $kept>$master"
        set kept $master
        set best $miss
      }
    }
    replace_cell $name $kept
    estimate_parasitics -placement
  }
  return $edits
}

proc set_branch {branch prefix root skip pins target} {
  set edits {}
  while {[mean_latency $pins] > $target + 0.03} {
    set excess [expr {[mean_latency $pins] - $target}]
    set inst ""
    set best 1e9
    foreach cell [branch_cells $prefix] {
      set miss [expr {abs([cell_delay_now $cell] - $excess)}]
      if {$miss < $best} {
        set inst $cell
        set best $miss
      }
    }
    if {$inst eq "" || $best >= $excess} break
    lappend edits "$branch -[[$inst getMaster] getName]"
    take_out $inst
    estimate_parasitics -placement
  }
  foreach step [delay_branch [string range $prefix 0 end-6] [branch_load_pins $prefix $root $skip] $pins $target] {
    lappend edits "$branch +[lindex $step 0]"
  }
  set extra ""
  set before [expr {abs([mean_latency $pins] - $target)}]
  set masters {}
  foreach inst [branch_cells $prefix] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {$target - [mean_latency $pins] > 0.03} {
    set known {}
    foreach inst [branch_cells $prefix] {
      lappend known [$inst getName]
    }
    set load_pins [branch_load_pins $prefix $root $skip]
    set first [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex [get_pins $load_pins] 0]]]]
    lassign [$first getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $load_pins] \
      -buffer_name [string range $prefix 0 end-6]_delay -net_name [string range $prefix 0 end-6]_delay_net \
      -location [list [expr {$x / double([dbu_of 1])}] [expr {$y / double([dbu_of 1])}]]
    estimate_parasitics -placement
    foreach inst [branch_cells $prefix] {
      if {[lsearch -exact $known [$inst getName]] < 0} {
        set extra $inst
      }
    }
  }
  set sized [size_branch $branch $prefix $pins $target]
  if {$extra ne ""} {
    if {abs([mean_latency $pins] - $target) < $before - 0.002} {
      lappend edits "$branch +sg13g2_buf_1"
      lappend edits {*}$sized
    } else {
      # Without the buffer the branch is as near: both are undone
      take_out $extra
      dict for {name master} $masters {
        replace_cell $name $master
      }
      estimate_parasitics -placement
      lappend edits {*}[size_branch $branch $prefix $pins $target]
    }
  } else {
    lappend edits {*}$sized
  }
  return $edits
}
