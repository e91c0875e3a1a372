# Channel ECO 1: the register, macro and port inputs that the patched netlist
# changes. The netlist is taken into the released database in a session that
# saves nothing, and every input that a changed cell reaches through logic is
# listed. An input that no changed cell reaches keeps its whole cone, and so
# its logic, which makes the list complete.
set eco_dir [file dirname [info script]]

proc take_netlist {netlist} {
  error "take_netlist: no netlist update in OpenROAD; it comes from the layout tool's hooks"
}

set start_stage [file normalize $::env(ECO_START)]
source [file join $eco_dir .. .. flow dmc_channel setup.tcl]
source [file join $eco_dir eco_common.tcl]

# Master and nets of every cell
proc cell_pins {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [list [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] $pins
  }
  return $cells
}

set block [ord::get_db_block]
set before [cell_pins]
take_netlist $::env(ECO_NETLIST)
set after [cell_pins]

set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed [$block findInst $name]
  }
}

# Every input behind a changed cell, through combinational logic
set ends {}
set seen {}
set work $changed
foreach inst $changed {
  dict set seen [$inst getName] 1
}
while {[llength $work] > 0} {
  set next {}
  foreach inst $work {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      # A changed register or macro is an end itself, at the inputs that changed
      set name [$inst getName]
      foreach {pin net} [lrange [dict get $after $name] 1 end] {
        set iterm [$inst findITerm $pin]
        if {![$iterm isInputSignal]} continue
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set index [lsearch -exact [lrange $old 1 end] $pin]
        if {$index < 0 || [lindex [lrange $old 1 end] [expr {$index + 1}]] ne $net} {
          dict set ends "$name $pin" 1
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        dict set ends "[$bterm getName] -" 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        set sink_master [$sink getMaster]
        if {[$sink_master isSequential] || [$sink_master isBlock]} {
          dict set ends "[$sink getName] [[$load getMTerm] getName]" 1
        } elseif {![dict exists $seen [$sink getName]]} {
          dict set seen [$sink getName] 1
          lappend next $sink
        }
      }
    }
  }
  set work $next
}

set out [open [report_file changes.txt] w]
foreach end [lsort [dict keys $ends]] {
  puts $out $end
}
close $out
puts "changes: [llength $changed] cells changed by the patched netlist, [dict size $ends] inputs behind them"
