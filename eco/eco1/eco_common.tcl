# Procs that the stages of ECO 1 share

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_prefix eco1_

# Master, place and orientation of every cell, and the pins of every signal net
proc layout_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $nets $cells]
}

# Nets whose pins changed, or whose cells moved or changed size, since a snapshot
proc touched_nets {before} {
  lassign $before nets cells
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  return $touched
}

# Cells that are new, or changed master or place, since a snapshot
proc changed_cells {before} {
  set cells [lindex $before 1]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# How a changed cell differs from its snapshot: added, resized or moved
proc change_kind {before inst} {
  set cells [lindex $before 1]
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return added
  }
  return [expr {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName] ? "resized" : "moved"}]
}

# Legalize only the given cells: every other cell is locked for the placer
# and gets its own status back after it. Fillers go first, and the routing
# stage lays them again.
proc place_only {insts} {
  set block [ord::get_db_block]
  remove_fillers
  set free {}
  foreach inst $insts {
    dict set free [$inst getName] 1
  }
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} {
      $inst setPlacementStatus PLACED
      continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  puts "place_only: [llength $insts] cells placed, all others locked"
}

# Kinds of timing miss: setup, hold and each limit
proc misses {} {
  set count 0
  if {[sta::worst_slack -max] < 0} { incr count }
  if {[sta::worst_slack -min] < 0} { incr count }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  return $count
}

# One line a cell in the stage's own record of what it added, removed or changed
proc note_cells {file kind insts reason} {
  set out [open $file a]
  foreach inst $insts {
    if {[llength $inst] > 1} {
      lassign $inst name master
    } else {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
    }
    puts $out [list $kind $name $master $reason]
  }
  close $out
}

# Hold repair of the ends below a margin. A tool layer may give a version
# that leaves the ends above it alone.
if {[info commands repair_hold_missed] eq ""} {
  proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin
  }
}

# A copy of an extraction at a corner's RC as sign-off takes it: the kit's
# nominal rules with 12% more capacitance at slow and 12% less at fast
proc corner_spef {spef corner} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set scaled [file rootname $spef]_$corner.spef
  set in [open $spef]
  set out [open $scaled w]
  set units 0
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $out $line
  }
  close $in
  close $out
  if {$units != 1} {
    error "$spef: expected one *C_UNIT 1 PF line, found $units"
  }
  return $scaled
}
