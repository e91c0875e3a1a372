# Read-back of one level's hand-off views in openroad, run by check_handoff.py
# with CHECK_PART set to views or timing

source [file join [file dirname [info script]] .. flow common.tcl]

set part $::env(CHECK_PART)
set level $::env(CHECK_LEVEL)
set dir $::env(CHECK_DIR)
set channel_dir [env_or CHECK_CHANNEL_DIR [file join [file dirname $dir] dmc_channel]]

proc result {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

# Messages of a command that fails, on one line
proc tried {script} {
  if {[catch {uplevel 1 $script} message]} {
    return [string map {"\n" " "} $message]
  }
  return ""
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}

if {$part eq "views"} {
  source [file join [file dirname [info script]] .. flow $level settings.tcl]

  # Abstract
  set lef_pins {}
  set error [tried {read_lef $dir/$level.lef}]
  set master [[ord::get_db] findMaster $level]
  if {$error ne "" || $master eq "NULL"} {
    result 0 "lef $level" "no macro $level read from $dir/$level.lef $error"
  } else {
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
          }
        }
        dict set supplies [$mterm getSigType] [lsort -unique $layers]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set obstructions {}
    foreach shape [$master getObstructions] {
      lappend obstructions [[$shape getTechLayer] getName]
    }
    set faults {}
    if {![$master isBlock]} {
      lappend faults "class [$master getType], not BLOCK"
    }
    if {[llength $lef_pins] == 0} {
      lappend faults "no signal pins"
    }
    foreach type {POWER GROUND} {
      if {![dict exists $supplies $type]} {
        lappend faults "no $type pin"
      } elseif {[dict get $supplies $type] ne [list $supply_pin_layer]} {
        lappend faults "$type pin on [dict get $supplies $type], planned on $supply_pin_layer"
      }
    }
    if {[llength $obstructions] == 0} {
      lappend faults "no obstructions"
    }
    result [expr {[llength $faults] == 0}] "lef $level" \
      [expr {[llength $faults] ? [join $faults "; "] : "[llength $lef_pins] signal pins, supplies on $supply_pin_layer, obstructions on [lsort -unique $obstructions]"}]
  }

  # Liberty views, each against the abstract's pins
  foreach corner {slow typ fast} {
    set name "liberty $level $corner"
    set error [tried {read_liberty $dir/${level}_$corner.lib}]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$error ne "" || [llength $cell] == 0} {
      result 0 $name "no cell $level in library ${level}_$corner $error"
      continue
    }
    set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set missing {}
    foreach pin $lef_pins {
      if {$pin ni $lib_pins} {
        lappend missing $pin
      }
    }
    # A bus stands in the view beside its bits
    set extra {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins && [lsearch -glob $lef_pins "$pin\\\[*"] < 0} {
        lappend extra $pin
      }
    }
    if {[llength $lef_pins] == 0} {
      result 0 $name "[llength $lib_pins] pins, not compared for want of an abstract"
    } elseif {[llength $missing] || [llength $extra]} {
      result 0 $name "pins differ from the abstract: [llength $missing] missing {[lrange $missing 0 4]}, [llength $extra] not in it {[lrange $extra 0 4]}"
    } else {
      result 1 $name "cell $level, [llength $lef_pins] pins as in the abstract"
    }
  }
  puts "views done"
  exit
}

# Timing in CHECK_MODE at CHECK_CORNER with that corner's SPEF, the top
# with the channel by its hand-off abstract and views. Each corner has a
# session of its own, as in sign-off, because with all three loaded together
# the channel's fast hold slack read lower than alone.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set item "$level $mode $corner"
set libs [concat [cell_libs $corner] [sram_libs $corner]]
if {$level eq "trowel_dmc"} {
  tried {read_lef $channel_dir/dmc_channel.lef}
  lappend libs $channel_dir/dmc_channel_$corner.lib
}
set unread {}
foreach lib $libs {
  if {[tried {read_liberty $lib}] ne ""} {
    lappend unread [file tail $lib]
  }
}
result [expr {[llength $unread] == 0}] "libraries $item" \
  [expr {[llength $unread] ? "not read: $unread" : "[llength $libs] read"}]

set error [tried {
  read_verilog $dir/$level.v
  link_design $level
}]
if {$error ne ""} {
  result 0 "netlist $item" "$level.v does not link: $error"
  puts "timing done"
  exit
}
set cells [get_cells *]
set unlinked {}
foreach cell $cells {
  if {[$cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
result [expr {[llength $cells] > 0 && [llength $unlinked] == 0}] "netlist $item" \
  "[llength $cells] instances, [llength $unlinked] without a Liberty cell {[lrange $unlinked 0 4]}"

# A driver without annotation fails, unless its net has no load. Such an
# output is left open and has no wire to extract.
set spef ${level}_$corner.spef
set error [tried {read_spef $dir/$spef}]
if {$error ne ""} {
  result 0 "spef $item" "$spef is not read: $error"
} else {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set open_outputs 0
  set loaded {}
  set partial 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
      set partial $count
      continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 1
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr open_outputs
    }
  }
  result [expr {[llength $loaded] == 0 && $partial == 0}] "spef $item" \
    "$spef: [llength $loaded] loaded drivers unannotated {[lrange $loaded 0 4]}, $partial partly annotated, $open_outputs open outputs without wire"
}

set error [tried {read_sdc $dir/$level.$mode.sdc}]
set clocks [lmap clock [all_clocks] {get_name $clock}]
result [expr {$error eq "" && [llength $clocks] > 0}] "sdc $item" \
  [expr {$error ne "" ? "$level.$mode.sdc fails: $error" : "clocks $clocks"}]

# Worst slack, which must exist and be met
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set finite [expr {abs($setup) < 1e6 && abs($hold) < 1e6}]
result [expr {$finite && $setup >= 0 && $hold >= 0}] "timing $item" \
  [format "worst setup slack %+.3f ns, hold %+.3f ns" $setup $hold]
puts "timing done"
