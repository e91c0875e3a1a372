# Channel ECO 1: the patched netlist taken into the released routed database
set eco_dir [file dirname [info script]]

# OpenROAD has no command that gives a routed design the logic of a new
# netlist. The layout tool's hook replaces this proc with its own.
proc take_netlist {netlist} {
  error "take_netlist: no netlist update in OpenROAD; it comes from the layout tool's hooks"
}

set start_stage [file normalize $::env(ECO_START)]
source [file join $eco_dir .. .. flow dmc_channel setup.tcl]
source [file join $eco_dir .. .. flow dmc_channel schedule.tcl]
source [file join $eco_dir eco_common.tcl]
set netlist $::env(ECO_NETLIST)
set record [report_file cells_patch.txt]
file delete $record

set block [ord::get_db_block]
set before [layout_snapshot]

# The routing stage compares with the released layout, which it cannot load
set out [open [stage_path release snapshot] w]
puts $out $before
close $out
set loads_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  dict set loads_before [$net getName] $pins
}

# Logic that drives nothing any more goes, down the old cones, but never a
# register, macro, clock tree cell or filler. Antenna diodes on a net that
# loses its driver go with it. Each item of the queue is a net and the
# reason that its driver would go for.
proc functional_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc sweep_dead {queue} {
  set removed {}
  set gone {}
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item net reason
      if {[dict exists $gone $net]} continue
      if {[functional_loads $net] > 0 || [$net getSigType] eq "CLOCK"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} continue
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match clk* [$driver getName]]} continue
      set outputs_dead 1
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [functional_loads [$iterm getNet]] > 0} {
          set outputs_dead 0
        }
      }
      if {!$outputs_dead} continue
      set inputs {}
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          lappend inputs $input
        }
      }
      foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {$output eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            lappend removed [list [[$load getInst] getName] sg13g2_antennanp "antenna diode of [$output getName], which lost its driver"]
            odb::dbInst_destroy [$load getInst]
          }
        }
        dict set gone $output 1
        odb::dbNet_destroy $output
      }
      lappend removed [list [$driver getName] [$master getName] $reason]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        lappend next [list $input $reason]
      }
    }
    set queue $next
  }
  return $removed
}

# Net and driving cell of every register and macro input
proc input_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver "[[$other getInst] getName] [[[$other getInst] getMaster] getName]"
        }
      }
      dict set drivers [$inst getName]/[[$iterm getMTerm] getName] [list [$net getName] $driver]
    }
  }
  return $drivers
}
set inputs_before [input_drivers]

# New logic
take_netlist $netlist

# Hold buffers that padded the old, short paths into the changed inputs go,
# since the new cones are longer. Hold repair pads them again where needed.
set in [open [report_file changes.txt]]
set stripped 0
foreach line [split [read $in] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $pin ne "D"} continue
  set iterm [$inst findITerm $pin]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]] || [[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} break
    set source [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $source
    incr stripped
  }
}
close $in
puts "patch: $stripped hold buffers of the old paths into changed inputs taken off"

# Inputs of registers and macros whose net or driving cell changed. Logic
# that changed deeper in a cone does not show here.
set rewired {}
dict for {pin now} [input_drivers] {
  if {[dict exists $inputs_before $pin] && [dict get $inputs_before $pin] ne $now} {
    lappend rewired $pin
  }
}
set out [open [report_file patch_endpoints.txt] w]
foreach pin [lsort $rewired] {
  puts $out $pin
}
close $out
puts "patch: [llength $rewired] inputs of existing registers and macros take another net or driver"

# New cells get the ECO's prefix, but registers keep their names, by which
# the equivalence checks pair them.
lassign $before nets_before cells_before
set added {}
set remade {}
set registers {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $cells_before $name]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells_before $name] ne $now} {
      lappend remade $inst
    }
  } elseif {[[$inst getMaster] isSequential]} {
    lappend registers $name
  } else {
    $inst rename $eco_prefix$name
    lappend added $inst
  }
}
set replaced {}
dict for {name cell} $cells_before {
  if {![dict exists $present $name]} {
    lappend replaced [list $name [lindex $cell 0]]
  }
}
note_cells $record removed $replaced "old logic that the patched netlist no longer uses"
note_cells $record changed $remade "rebuilt by the netlist update for the patched logic"

# Register, macro and port inputs that a new cell feeds through logic. The
# search stops after a few thousand cells, which is enough for a reason.
proc cone_ends {inst} {
  set ends {}
  set seen [dict create [$inst getName] 1]
  set work [list $inst]
  while {[llength $work] > 0 && [dict size $seen] < 3000} {
    set cell [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend ends [$bterm getName]
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        set master [$sink getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend ends [$sink getName]/[[$load getMTerm] getName]
        } elseif {![dict exists $seen [$sink getName]]} {
          dict set seen [$sink getName] 1
          lappend work $sink
        }
      }
    }
  }
  return [lsort -unique $ends]
}

foreach inst $added {
  set ends [cone_ends $inst]
  set shown [join [lrange $ends 0 2] {, }]
  if {[llength $ends] > 3} {
    append shown " and [expr {[llength $ends] - 3}] more"
  }
  note_cells $record added [list $inst] "new logic of the patched netlist, in the cone of $shown"
}

# First places for the new cells: each moves to the mean of the pins that it
# is wired to, in rounds, over the nets of its own logic. Clock, reset, scan
# and wide nets are left out, since their pins lie all over the channel.
proc spread_cells {insts rounds} {
  set moving {}
  foreach inst $insts {
    dict set moving $inst [inst_center $inst]
  }
  set pins_of {}
  foreach inst $insts {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || $pin in {RESET_B SCD SCE CLK}} continue
      if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 30} continue
      lappend nets $net
    }
    dict set pins_of $inst $nets
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [dict get $pins_of $inst] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$other eq $inst} continue
          if {[dict exists $moving $other]} {
            lassign [dict get $moving $other] x y
          } else {
            lassign [inst_center $other] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        dict set next $inst [dict get $moving $inst]
      }
    }
    set moving $next
  }
  dict for {inst center} $moving {
    lassign $center x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

set movable [concat $added $remade]
foreach name $registers {
  lappend movable [$block findInst $name]
}
spread_cells $movable 40

# New registers become scan flops, each put into a chain just ahead of the
# nearest scan flop of its clock, which then shifts from the new flop.
set keep [synchronizer_flops]
set scan_enable [port_net scan_en]
set scan_flops [scan_flops]
foreach name $registers {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  if {[lsearch -exact $keep $inst] >= 0 || ![info exists scan_twin($old)]} {
    note_cells $record added [list $inst] "new register, left out of the scan chains"
    puts "patch: $name joins no scan chain"
    continue
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set inst [replace_master $inst [[ord::get_db] findMaster $scan_twin($old)]]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set clock [get_property [get_pins $name/CLK] clocks]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e18
  foreach flop $scan_flops {
    if {[get_property [get_pins [$flop getName]/CLK] clocks] ne $clock} continue
    lassign [inst_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no scan flop on the clock of $name"
  }
  set next_scd [$best findITerm SCD]
  set previous [$next_scd getNet]
  $next_scd disconnect
  [$inst findITerm SCD] connect $previous
  set q [[$inst findITerm Q] getNet]
  $next_scd connect $q
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  note_cells $record added [list $inst] "new register, scan flop ahead of [$best getName]"
  puts "patch: $name is a scan flop ahead of [$best getName]"
}

# A new register takes its clock and reset from the nearest leaf of the
# trees that it was joined to, and its clock from a leaf of its own skew
# group. Leaves are the nets that buffers fan out to from the same root.
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate4sd[123])_} [$master getName]]
}

proc tree_nets {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getMaster]]} break
    set net [[$driver findITerm A] getNet]
  }
  set nets [list $net]
  set work [list $net]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer [$inst getMaster]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend work [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set group_of {}
dict for {group plan} $schedule {
  foreach iterm [schedule_sinks $group] {
    dict set group_of [[$iterm getInst] getName] $group
  }
}
proc group_of {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::group_of $name] ? [dict get $::group_of $name] : ""}]
}

# A leaf takes no more loads than the cells' Liberty fanout limit.
set max_fanout 8
foreach name $registers {
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  foreach pin {CLK RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set best ""
    set best_distance 1e18
    foreach net [tree_nets [$iterm getNet]] {
      set serves 0
      set loads 0
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {![$load isInputSignal] || $sink eq $inst} continue
        incr loads
        if {[[$load getMTerm] getName] ne $pin || ![[$sink getMaster] isSequential]} continue
        if {$pin ne "CLK" || [group_of $sink] eq [group_of $inst]} {
          set serves 1
        }
      }
      if {!$serves || $loads >= $max_fanout} continue
      lassign [net_driver_center $net] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "patch: no leaf of the $pin tree serves $name"
    }
    if {$best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
    }
    puts "patch: $name/$pin on [$best getName]"
  }
}

set queue {}
dict for {name pins} $loads_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength $pins] == 0} continue
  if {[functional_loads $net] == 0} {
    lappend queue [list $net "dead after its loads [join $pins {, }] took the patched logic"]
  }
}
set removed [sweep_dead $queue]
set out [open $record a]
foreach item $removed {
  lassign $item name master reason
  puts $out [list removed $name $master $reason]
}
close $out
puts "patch: [llength $added] cells and [llength $registers] registers added, [llength $replaced] cells replaced by the netlist update and [llength $removed] more removed"

save_stage patch
