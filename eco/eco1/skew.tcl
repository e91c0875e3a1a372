# Channel ECO 1: useful skew for the registers at the end of the patch's
# longer pick paths. A register whose setup slack at slow lies below the
# release's margin gets a clock buffer of its own ahead of its clock pin,
# where the paths that it launches and its hold at fast can give the time.
# Frozen placement leaves the logic no room to shorten, while most of these
# registers feed paths with nanoseconds to spare. A register that the clock
# buffers leave short may then lose hold buffers that this ECO's repair put
# ahead of its data input, where hold at fast can spare them.
set eco_dir [file dirname [info script]]
set start_stage eco
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join $eco_dir .. .. flow dmc_channel setup.tcl]
source [file join $eco_dir .. .. flow dmc_channel schedule.tcl]
source [file join $eco_dir eco_common.tcl]
set_propagated_clock [all_clocks]

# The choice is made on wires as sign-off extracts them: the kit's rules, with
# maximum RC at slow and minimum at fast
set kit_rules [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::kit_rules
  set spef [stage_path skew spef]
  write_spef $spef
  foreach spef_corner $::pnr_corners {
    read_spef -corner $spef_corner [corner_spef $spef $spef_corner]
  }
}
read_corner_parasitics

# Sign-off read the ECO's worst path 0.09 ns better than this session does on
# the same wires, so a target of 0.16 ns here stands for the release's 0.228
set setup_target 0.16
# Hold at fast that a delayed register keeps, the ECO's worst before this stage
set hold_keep 0.10
# A clock buffer's delay at slow and at fast, for the first choice only
set slow_delay 0.12
set fast_delay 0.05
set delay_cell sg13g2_buf_1
# A sink of a skew-schedule group stays this close to its group's plan, the
# tolerance of 150 ps less 10 ps
set schedule_margin 0.14

report_stage_timing skew_start

proc register_of {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

proc pin_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pins_of {pins direction} {
  set found {}
  foreach pin $pins {
    if {[sta::pin_direction $pin] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# Registers on ctl_clk whose data input misses the target at slow
proc late_registers {} {
  set late {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::setup_target] {
    set pin [$end pin]
    set clocks [list [sta::get_property $end startpoint_clock] [sta::get_property $end endpoint_clock]]
    if {[get_name [$pin port]] ne "D" || [lmap clock $clocks {get_name $clock}] ne {ctl_clk ctl_clk}} continue
    dict set late [register_of $pin] [list [expr {[$end slack] * 1e9}] [$pin instance]]
  }
  return $late
}

# Plan of each scheduled clock pin, and the unscheduled sinks that offsets
# are measured from
set planned {}
set scheduled {}
dict for {group plan} $schedule {
  foreach pin [iterm_pins [schedule_sinks $group]] {
    dict set planned [get_full_name $pin] $plan
    lappend scheduled $pin
  }
}
set reference_pins [unscheduled_pins ctl_clk $scheduled]

# Room left before a clock pin passes its group's plan by the allowed amount
proc schedule_room {clock_pin reference} {
  set name [get_full_name $clock_pin]
  if {![dict exists $::planned $name]} {
    return 1e9
  }
  set offset [expr {[get_property $clock_pin arrival_max_rise] - $reference}]
  return [expr {[dict get $::planned $name] + $::schedule_margin - $offset}]
}

proc clock_pin_of {register} {
  foreach pin [get_pins -of_objects $register] {
    if {[get_name [$pin port]] eq "CLK"} {
      return $pin
    }
  }
  error "skew: no clock pin on [get_full_name $register]"
}

set record [report_file cells_skew.txt]
file delete $record
set before [layout_snapshot]
remove_fillers
global_route -start_incremental

# Setup slack of the paths that a register launches, and hold at its data
# input. Scan and reset inputs are left to the hold repair below, since their
# paths have time to spare.
proc register_slacks {register} {
  set pins [get_pins -of_objects $register]
  set data {}
  foreach pin $pins {
    if {[get_name [$pin port]] eq "D"} {
      lappend data $pin
    }
  }
  return [list [pin_slack [pins_of $pins output] slack_max] [pin_slack $data slack_min]]
}

# A buffer that left its register short of hold, or its launched paths short
# of the target, is taken out again
proc take_back {buffer_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc read_skew_parasitics {} {
  estimate_parasitics -placement
  foreach spef_corner $::pnr_corners {
    read_spef -corner $spef_corner [file rootname [stage_path skew spef]]_$spef_corner.spef
  }
}

# Up to two buffers on each clock pin, the second only where one fell short
set out [open [report_file skew_registers.txt] w]
set delayed {}
for {set round 1} {$round <= 2} {incr round} {
  set late [late_registers]
  set reference [mean_arrival $reference_pins]
  puts "skew: round $round, [dict size $late] registers below $setup_target ns"
  set added {}
  dict for {name entry} $late {
    if {$round == 2 && ![dict exists $delayed $name]} continue
    lassign $entry slack register
    lassign [register_slacks $register] launch hold
    set clock_pin [clock_pin_of $register]
    if {$launch - $slow_delay < $setup_target || $hold - $fast_delay < $hold_keep
        || [schedule_room $clock_pin $reference] < $fast_delay} {
      puts $out [format "%-44s round %d  setup %.3f  launch %.3f  hold %.3f  left" $name $round $slack $launch $hold]
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set location [lmap value [inst_center $inst] {expr {$value / double([dbu_of 1])}}]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
      -location $location -buffer_name eco1_skew -net_name eco1_skew_net]
    dict set added $name [list [get_name $buffer] $slack $launch $hold $register]
  }
  place_only [changed_cells $before]
  read_skew_parasitics

  set taken 0
  set reference [mean_arrival $reference_pins]
  dict for {name entry} $added {
    lassign $entry buffer slack launch hold register
    lassign [register_slacks $register] launch_now hold_now
    if {$launch_now < $setup_target || $hold_now < $hold_keep
        || [schedule_room [clock_pin_of $register] $reference] < 0} {
      take_back $buffer
      incr taken
      set verdict "taken back"
    } else {
      dict incr delayed $name
      note_cells $record added [list [list $buffer $delay_cell]] "clock buffer of the ECO's useful skew"
      set verdict "buffer $buffer"
    }
    puts $out [format "%-44s round %d  setup %.3f  launch %.3f  hold %.3f  then launch %.3f  hold %.3f  %s" \
      $name $round $slack $launch $hold $launch_now $hold_now $verdict]
  }
  if {$taken > 0} {
    read_skew_parasitics
  }
}

# A register still short of the target after its clock buffers may have
# hold buffers of this ECO's repair ahead of its data input, put there for
# paths from the early queue_arrival clock before the register was delayed.
# They delay its setup paths as much as its hold paths, so one at a time is
# taken out while hold at fast keeps the margin with a buffer's fast delay
# to spare. Hold buffers of the released layout are never taken out.
set eco_added {}
foreach stage {repair repair_shift eco_1 eco_2 eco_3} {
  set stage_record [report_file cells_$stage.txt]
  if {![file exists $stage_record]} continue
  set in [open $stage_record]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "added"} {
      dict set eco_added [lindex $line 1] 1
    }
  }
  close $in
}
proc eco_hold_buffer {data_pin} {
  set net [[sta::sta_to_db_pin $data_pin] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $::eco_added [$driver getName]]
        && [string match hold* [$driver getName]]
        && [string match sg13g2_buf_* [[$driver getMaster] getName]]
        && [llength [$net getITerms]] == 2} {
      return [$driver getName]
    }
  }
  return ""
}
set unpadded 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set taken_out {}
  dict for {name entry} [late_registers] {
    lassign $entry slack register
    foreach pin [get_pins -of_objects $register] {
      if {[get_name [$pin port]] ne "D"} continue
      set buffer [eco_hold_buffer $pin]
      set hold [pin_slack [list $pin] slack_min]
      if {$buffer eq "" || $hold - $fast_delay < $hold_keep} {
        puts $out [format "%-44s hold buffers  setup %.3f  hold %.3f  left" $name $slack $hold]
        continue
      }
      set master [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
      take_back $buffer
      lappend taken_out $buffer
      note_cells $record removed [list [list $buffer $master]] \
        "hold buffer of the ECO's repair taken out ahead of a register short of setup"
      puts $out [format "%-44s hold buffers  setup %.3f  hold %.3f  %s taken out" $name $slack $hold $buffer]
    }
  }
  if {[llength $taken_out] == 0} break
  incr unpadded [llength $taken_out]
  read_skew_parasitics
}
close $out
puts "skew: [dict size $delayed] registers delayed, $unpadded hold buffers taken out"

# Hold at the delayed registers' scan and reset inputs, kept at the ECO's worst
set skewed [layout_snapshot]
repair_hold_missed $hold_keep
set padded [changed_cells $skewed]
foreach inst $padded {
  note_cells $record [change_kind $skewed $inst] [list $inst] "hold repair after the useful skew"
}
place_only $padded

set changed [changed_cells $before]
set touched [touched_nets $before]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "skew: [llength $changed] cells placed, [llength $touched] nets touched"
global_route -end_incremental
filler_placement $filler_cells
global_connect
detailed_route -output_drc [report_file skew_drc.rpt] -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1
check_antennas -report_file [report_file skew_antenna.rpt]

# Extraction drops the router's patches, so the stage is saved first
save_stage eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path eco spef]

read_corner_parasitics
report_schedule $schedule [report_file skew_schedule.rpt]
report_stage_timing skew
