# Top clock trees, scan enable tree and repair on propagated clocks
set start_stage place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

set block [ord::get_db_block]
set ctl_root [mux_output u_ctl_clk_mux.u_mux]
set fab_root [mux_output u_fab_clk_mux.u_mux]
set ring_root [mux_output u_ring_clk_mux.u_mux]

# The test clock muxes are the roots of the trees. Placement sizes them
# down and draws them towards their loads; they go back to full strength
# beside their clock ports. The ring_clk mux stands beside the ctl_clk mux
# instead, so that in shift the test clock reaches both pins of every
# channel through two branches of the same build.
foreach {mux port} {u_ctl_clk_mux.u_mux ctl_clk u_fab_clk_mux.u_mux fab_clk u_ring_clk_mux.u_mux ctl_clk} {
  set inst [$block findInst $mux]
  $inst swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
  place_near_port $inst $port
}

# Each clock port gets a buffer of its own ahead of the muxes
foreach port {ctl_clk fab_clk ring_clk} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_port -net_name ${port}_buffered]
  place_near_port [$block findInst [get_full_name $buffer]] $port
  set_dont_touch $buffer
}

# The test clock is a plain input in the functional constraints, so repair
# has strung buffers along it. It gets a tree of its own instead, held as
# built, and is balanced at the three muxes further down.
set scan_clk_nets [port_buffer_tree scan_clk scan_clk_tree {sg13g2_buf_16}]
set_dont_touch [get_cells {u_ctl_clk_mux.u_mux u_fab_clk_mux.u_mux u_ring_clk_mux.u_mux}]

# Scan enable on a buffer tree of its own, which repair leaves alone
set scan_en_nets [port_buffer_tree scan_en scan_en_tree {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]

# The channels' clock pins and the reorder SRAMs' clock pins come off the
# roots here. They get branches of their own once the register trees stand,
# because the tree builder would clock them with the registers.
set channel_pins [detach_pins $ctl_root dmc_channel ctl_clk]
set ring_channel_pins [detach_pins $ring_root dmc_channel ring_clk]
set sram_a_pins [detach_pins $ctl_root RM_IHPSG13_2P_256x32_c2_bm_bist A_CLK]
set sram_b_pins [detach_pins $fab_root RM_IHPSG13_2P_256x32_c2_bm_bist B_CLK]
if {[llength $channel_pins] != 4 || [llength $ring_channel_pins] != 4 || [llength $sram_a_pins] != 8 \
    || [llength $sram_b_pins] != 8} {
  error "cts: found [llength $channel_pins] + [llength $ring_channel_pins] channel and\
    [llength $sram_a_pins] + [llength $sram_b_pins] SRAM clock pins"
}

# Register trees, the gated branches balanced against the rest
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -max_slew 0.15 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ctl_tree_loads {}
foreach iterm [$ctl_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend ctl_tree_loads [iterm_name $iterm]
  }
}
set fab_tree_loads {}
foreach iterm [$fab_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend fab_tree_loads [iterm_name $iterm]
  }
}
set ring_tree_loads {}
foreach iterm [$ring_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend ring_tree_loads [iterm_name $iterm]
  }
}

# Channel trunks: from the root down to just above the SRAM column, out to
# a point between each pair of channels, down to the channels' north edge
# and across to each pin. Upright runs are on TopMetal1, runs along x on
# Metal5. The ring_clk trunk repeats the ctl_clk trunk cell for cell, two
# rows lower, so that the two branches to a channel are alike at every
# corner.
set column_top 0
foreach inst [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  set column_top [expr {max($column_top, [[$inst getBBox] yMax] / double([dbu_of 1]))}]
}
set centre [expr {[[$block getDieArea] xMax] / 2.0 / [dbu_of 1]}]

proc channel_trunk {prefix root mux pins trunk_y} {
  set block [ord::get_db_block]
  set channel_x {}
  foreach iterm $pins {
    lassign [iterm_location $iterm] x y
    lappend channel_x [list [expr {$x / double([dbu_of 1])}] $iterm]
    set pin_y [expr {$y / double([dbu_of 1])}]
  }
  set channel_x [lsort -real -index 0 $channel_x]
  lassign [inst_origin [$block findInst $mux]] root_x root_y
  set centre [expr {[[$block getDieArea] xMax] / 2.0 / [dbu_of 1]}]
  set leaf_y [expr {$pin_y + 20.0}]
  set split_y [expr {$pin_y + 60.0}]
  set nets {}
  set trunk_root [place_buffer ${prefix}_root sg13g2_buf_16 $root_x $root_y $root]
  set trunk_centre [place_buffer ${prefix}_centre sg13g2_buf_16 $centre $trunk_y $trunk_root]
  lappend nets $trunk_root $trunk_centre
  foreach side {west east} channel_pair [list [lrange $channel_x 0 1] [lrange $channel_x 2 3]] {
    set mid_x [expr {([lindex $channel_pair 0 0] + [lindex $channel_pair 1 0]) / 2.0}]
    set repeat [place_buffer ${prefix}_${side}_repeat sg13g2_buf_16 [expr {($centre + $mid_x) / 2.0}] $trunk_y $trunk_centre]
    set bend [place_buffer ${prefix}_${side}_bend sg13g2_buf_16 $mid_x $trunk_y $repeat]
    set split [place_buffer ${prefix}_${side}_split sg13g2_buf_16 $mid_x $split_y $bend]
    lappend nets $repeat $bend $split
    foreach channel $channel_pair {
      lassign $channel x iterm
      set name ${prefix}_[[$iterm getInst] getName]
      set leaf [place_buffer $name sg13g2_buf_8 $x $leaf_y $split]
      $iterm connect $leaf
      lappend nets $leaf
    }
  }
  return $nets
}
set trunk_y [expr {$column_top + 15.0}]
set trunk_nets [channel_trunk ctl_trunk $ctl_root u_ctl_clk_mux.u_mux $channel_pins $trunk_y]
set ring_trunk_nets [channel_trunk ring_trunk $ring_root u_ring_clk_mux.u_mux $ring_channel_pins \
  [expr {$trunk_y - 7.56}]]

# Reorder SRAM clocks: a driver above the column feeds each port's eight
# pins over a TopMetal1 spine down the column
proc sram_branch {name root mux pins trunk_y} {
  lassign [iterm_location [lindex $pins 0]] x y
  lassign [inst_origin [[ord::get_db_block] findInst $mux]] root_x root_y
  set start [place_buffer ${name}_root sg13g2_buf_8 $root_x $root_y $root]
  set spine [place_buffer ${name}_spine sg13g2_buf_16 [expr {$x / double([dbu_of 1])}] $trunk_y $start]
  foreach iterm $pins {
    $iterm connect $spine
  }
  return [list $start $spine]
}
set sram_a_nets [sram_branch sram_a_clk $ctl_root u_ctl_clk_mux.u_mux $sram_a_pins $trunk_y]
set sram_b_nets [sram_branch sram_b_clk $fab_root u_fab_clk_mux.u_mux $sram_b_pins $trunk_y]

foreach net [concat $trunk_nets $ring_trunk_nets $sram_a_nets $sram_b_nets] {
  set_net_routing -layers Metal5-TopMetal1 [get_nets [$net getName]]
}
global_connect
detailed_placement
foreach net $scan_clk_nets {
  set_net_routing -layers Metal5-TopMetal1 [get_nets [$net getName]]
}
foreach net [concat $scan_en_nets $scan_clk_nets] {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latencies at the slow corner. The trunk is held to its planned 1.5 ns,
# the top's own ctl_clk registers to the channels' registers (trunk plus
# the channel's insertion from its view), and each SRAM port 1.0 ns ahead
# of the registers of its clock.
set channel_sinks [get_pins u_ch*/ctl_clk]
set ctl_sinks [register_clock_pins ctl_clk]
set fab_sinks [register_clock_pins fab_clk]
set ring_sinks [register_clock_pins ring_clk]
set sram_a_sinks {}
set sram_b_sinks {}
foreach iterm $sram_a_pins {
  lappend sram_a_sinks [get_pins [iterm_name $iterm]]
}
foreach iterm $sram_b_pins {
  lappend sram_b_sinks [get_pins [iterm_name $iterm]]
}
set trunk_plan 1.5
set schedule [read_skew_schedule [stage_path skew_schedule rst] top]
set sram_offset [dict get $schedule rob_sram]
puts [format "cts: built trunk %.3f, ctl registers %.3f, SRAM A %.3f, fab registers %.3f, SRAM B %.3f ns" \
  [mean_latency $channel_sinks] [mean_latency $ctl_sinks] [mean_latency $sram_a_sinks] \
  [mean_latency $fab_sinks] [mean_latency $sram_b_sinks]]

# The trunk is held to its planned 1.5 ns, unless the top's ring_clk
# registers, which have no delay to give up, come later than that allows.
set channel_slew [get_property [lindex $channel_sinks 0] slew_max]
set insertion [clock_tree_path $channel_dir/dmc_channel_$corner.lib ctl_clk $channel_slew]
set trunk_target [expr {max($trunk_plan, [mean_latency $ring_sinks] - $insertion)}]
set delays {}
lappend delays trunk [delay_branch ctl_trunk ctl_trunk_root/A $channel_sinks $trunk_target]
set latest [lindex [latency_range $channel_sinks] 1]
foreach pin $channel_sinks {
  set leaf ctl_trunk_[get_full_name [get_cells -of_objects $pin]]/A
  lappend delays $leaf [delay_branch ctl_trunk_leaf $leaf [list $pin] $latest]
}

set trunk_latency [mean_latency $channel_sinks]
set ctl_target [expr {$trunk_latency + $insertion}]
lappend delays ctl [delay_branch ctl_tree $ctl_tree_loads $ctl_sinks $ctl_target]
lappend delays sram_a [delay_branch sram_a_clk sram_a_clk_spine/A $sram_a_sinks [expr {$ctl_target + $sram_offset}]]

# In shift mode one test clock drives every tree, so the fab_clk and
# ring_clk registers are held to the ctl_clk registers as well: apart,
# shift-mode hold misses by their difference at each crossing.
lappend delays fab [delay_branch fab_tree $fab_tree_loads $fab_sinks $ctl_target]
lappend delays sram_b [delay_branch sram_b_clk sram_b_clk_spine/A $sram_b_sinks [expr {$ctl_target + $sram_offset}]]
lappend delays ring [delay_branch ring_tree $ring_tree_loads $ring_sinks $ctl_target]

# In shift mode the test clock reaches the three trees through their muxes.
# They stand at the north edge and the test clock's port at the west edge,
# so the nearer mux inputs are delayed until all three see the test clock
# at once.
create_clock -name scan_clk_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_probe]
estimate_parasitics -placement
set mux_inputs {}
foreach net $scan_clk_nets {
  foreach iterm [$net getITerms] {
    if {[string match *_clk_mux.u_mux [[$iterm getInst] getName]]} {
      lappend mux_inputs [get_pins [iterm_name $iterm]]
    }
  }
}
set latest [lindex [latency_range $mux_inputs] 1]
set held [get_cells {u_ctl_clk_mux.u_mux u_fab_clk_mux.u_mux u_ring_clk_mux.u_mux}]
foreach net $scan_clk_nets {
  lappend held [get_nets [$net getName]]
}
unset_dont_touch $held
foreach pin $mux_inputs {
  lappend delays [get_full_name $pin] [delay_branch scan_clk_mux [list [get_full_name $pin]] [list $pin] $latest]
}
set_dont_touch $held
set scan_clk_spread [latency_range $mux_inputs]

# The two trunks are alike, but the muxes drive different loads. Through
# the muxes in their test position, the ring_clk trunk is held to the
# ctl_clk pins as the test clock reaches them.
set_case_analysis 1 [get_ports scan_mode]
set ring_channel_sinks [get_pins u_ch*/ring_clk]
lappend delays ring_trunk [delay_branch ring_trunk ring_trunk_root/A $ring_channel_sinks \
  [mean_latency $channel_sinks]]
set shift_pins [list [mean_latency $channel_sinks] [mean_latency $ring_channel_sinks]]
set_case_analysis 0 [get_ports scan_mode]
delete_clock [get_clocks scan_clk_probe]
foreach inst [$block getInsts] {
  if {[string match scan_clk_mux_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}

detailed_placement
estimate_parasitics -placement

set out [open [report_file cts_schedule.rpt] w]
puts $out [format "test clock at the three muxes: %.3f to %.3f ns" {*}$scan_clk_spread]
puts $out [format "test clock at the channels' ctl_clk pins %.3f ns, ring_clk pins %.3f ns" {*}$shift_pins]
puts $out [format "channel insertion from its view: %.3f ns at %.3f ns slew" $insertion $channel_slew]
puts $out [format "%-22s %8s %8s %8s %8s" sinks plan mean min max]
foreach {label pins plan} [list \
    "ctl_clk channel pins" $channel_sinks $trunk_target \
    "ctl_clk registers" $ctl_sinks $ctl_target \
    "SRAM A_CLK" $sram_a_sinks [expr {$ctl_target + $sram_offset}] \
    "fab_clk registers" $fab_sinks $ctl_target \
    "SRAM B_CLK" $sram_b_sinks [expr {$ctl_target + $sram_offset}] \
    "ring_clk registers" $ring_sinks $ctl_target] {
  lassign [latency_range $pins] low high
  puts $out [format "%-22s %8.3f %8.3f %8.3f %8.3f" $label $plan [mean_latency $pins] $low $high]
}
puts $out "delay cells by branch: $delays"
close $out
puts [exec cat [report_file cts_schedule.rpt]]

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Hold into the SRAMs needs a margin of 0.1 ns
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_clock_latency > [report_file cts_latency.rpt]
report_stage_timing cts
save_stage cts
