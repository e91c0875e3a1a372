# Clock latencies of the routed top as OpenSTA gives them, on a fresh
# extraction with the kit's rules at the slow corner, and the change that
# each clock branch needs. Run in openroad with ECO_DEF (the routed DEF) and
# ECO_CLOCK_OUT (the Tcl file of changes that an ECO stage reads); without
# ECO_CLOCK_OUT it only reports.
#
# In the default scope every branch gets a change, for the ECO stage that
# balances the routed tree. With ECO_CLOCK_SCOPE=schedule only the
# scheduled branches do, the reorder SRAMs' clock pins, each against the
# mean of the top's registers on its own clock, which is how the
# specification's skew schedule judges them; the rounds that set them read
# this. With ECO_CLOCK_CHECK=1 the run fails when any scheduled pin is more
# than 0.10 ns from its planned offset. The latencies here are midway
# between early and late arrival, and the project's clock check takes the
# late one, so with the 5% derates it reads an offset near -1.0 ns about
# 50 ps further from zero than this measurement does.
#
# The router's own timer puts the long Metal5 and TopMetal1 runs of the trunk
# and the SRAM spines up to 0.4 ns later than OpenSTA does, and the tree stage
# balanced the branches on estimated wires, so the balance is set again here
# on the routed ones.
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock.tcl]

set pnr_dir [env_or PNR_DIR build/trowel_dmc/pnr]
set channel_dir [env_or CHANNEL_ABSTRACT build/dmc_channel/abstract]
set sdc_file [env_or TOP_SDC_FUNC constraints/trowel_dmc.func.sdc]
set def_file $::env(ECO_DEF)
set out_file [env_or ECO_CLOCK_OUT ""]
set scope [env_or ECO_CLOCK_SCOPE all]
set check [env_or ECO_CLOCK_CHECK 0]
if {$scope ni {all schedule}} {
  error "eco clock: unknown scope $scope"
}
set report [env_or ECO_CLOCK_REPORT \
  [file join $pnr_dir reports [file rootname [file tail $def_file]]_clock.rpt]]

foreach lib [concat [cell_libs slow] [sram_libs slow] [list $channel_dir/dmc_channel_slow.lib]] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}
read_lef $channel_dir/dmc_channel.lef
read_def $def_file

# Slow corner: the kit's rules at nominal, with capacitance 12% up
set rules [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [file join $pnr_dir [file rootname [file tail $def_file]]_clock.spef]
write_spef $spef
set in [open $spef]
set text [read $in]
close $in
set out [open $spef w]
puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text {*C_UNIT 1.12 PF}]
close $out
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set groups [dict create \
  trunk [get_pins u_ch*/ctl_clk] \
  ctl [register_clock_pins ctl_clk] \
  fab [register_clock_pins fab_clk] \
  ring [register_clock_pins ring_clk] \
  sram_a [get_pins -hierarchical */A_CLK] \
  sram_b [get_pins -hierarchical */B_CLK]]
set means {}
dict for {group pins} $groups {
  dict set means $group [mean_latency $pins]
}

# Targets: every register tree at the trunk plus the channel's insertion,
# and both SRAM ports ahead of it by the schedule. The trunk is at its plan
# unless the ring_clk registers, which have no delay to give up, are later
# than that allows; then it is lengthened to match them.
set trunk_plan 1.5
set schedule [read_skew_schedule [file join $pnr_dir skew_schedule.rst] top]
set sram_offset [dict get $schedule rob_sram]
set channel_slew [get_property [lindex [dict get $groups trunk] 0] slew_max]
set insertion [clock_tree_path $channel_dir/dmc_channel_slow.lib ctl_clk $channel_slew]
set trunk_target [expr {max($trunk_plan, [dict get $means ring] - $insertion)}]
set register_target [expr {$trunk_target + $insertion}]
set targets [dict create trunk $trunk_target ctl $register_target fab $register_target \
  ring $register_target \
  sram_a [expr {$register_target + $sram_offset}] sram_b [expr {$register_target + $sram_offset}]]

# Delay of each cell that the tree stage put ahead of a branch, and the
# mean by master for cells still to be put in. The test clock's cells are
# left out: it is no clock in this mode.
set cell_delays {}
set master_delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_delay* [$inst getName]] || [string match scan_clk_* [$inst getName]]} continue
  set name [$inst getName]
  set delay [expr {[rise_latency [get_pins $name/X]] - [rise_latency [get_pins $name/A]]}]
  dict set cell_delays $name $delay
  dict lappend master_delays [[$inst getMaster] getName] $delay
}
set typical {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_1 0.095}
dict for {master values} $master_delays {
  dict set typical $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set changes {}
dict for {group pins} $groups {
  dict set changes $group [expr {[dict get $targets $group] - [dict get $means $group]}]
}

# Scheduled branches as the skew schedule judges them: each pin's offset
# from the mean of the top's registers on the same clock
set scheduled [dict create sram_a ctl sram_b fab]
set schedule_limit 0.10
set schedule_lines {}
set schedule_changes {}
set schedule_misses {}
dict for {branch reference} $scheduled {
  set reference_mean [dict get $means $reference]
  set mean_offset [expr {[dict get $means $branch] - $reference_mean}]
  set worst_pin ""
  set worst 0.0
  foreach pin [dict get $groups $branch] {
    set error [expr {[rise_latency $pin] - $reference_mean - $sram_offset}]
    if {$worst_pin eq "" || abs($error) > abs($worst)} {
      set worst $error
      set worst_pin [get_full_name $pin]
    }
  }
  dict set schedule_changes $branch [expr {$sram_offset - $mean_offset}]
  lappend schedule_lines [format "%-8s %8.3f %8.3f %+8.3f %+8.3f %s" $branch $sram_offset $mean_offset \
    [expr {$sram_offset - $mean_offset}] $worst $worst_pin]
  if {abs($worst) > $schedule_limit} {
    lappend schedule_misses [format "%s %+.3f ns at %s" $branch $worst $worst_pin]
  }
}
if {$scope eq "schedule"} {
  set changes {}
  dict for {group pins} $groups {
    dict set changes $group [expr {[dict exists $schedule_changes $group] ? [dict get $schedule_changes $group] : 0.0}]
  }
}

set rpt [open $report w]
puts $rpt [format "channel insertion from its view: %.3f ns at %.3f ns slew" $insertion $channel_slew]
puts $rpt [format "%-8s %8s %8s %8s" branch target mean change]
dict for {group pins} $groups {
  set change [expr {[dict get $targets $group] - [dict get $means $group]}]
  puts $rpt [format "%-8s %8.3f %8.3f %+8.3f" $group [dict get $targets $group] [dict get $means $group] $change]
}
puts $rpt "scheduled branches, offset from the mean of the top's registers on the same clock:"
puts $rpt [format "%-8s %8s %8s %8s %8s %s" branch planned mean change worst "worst pin"]
foreach line $schedule_lines {
  puts $rpt $line
}
puts $rpt "scope $scope, changes written: $changes"
puts $rpt "cell delays: $cell_delays"
close $rpt
puts [exec cat $report]

if {$out_file ne ""} {
  set out [open $out_file w]
  puts $out "set clock_changes {$changes}"
  puts $out "set delay_cell_delays {$cell_delays}"
  puts $out "set delay_master_delays {$typical}"
  close $out
}

if {$check && [llength $schedule_misses] > 0} {
  error "eco clock: scheduled pins beyond [expr {$schedule_limit * 1000}] ps of their plan: [join $schedule_misses {; }]"
}
if {$check} {
  puts "eco clock: every scheduled pin within [expr {$schedule_limit * 1000}] ps of its plan"
}
