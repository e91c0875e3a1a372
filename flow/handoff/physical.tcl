# Netlists and parasitics of the routed level

source [file join [file dirname [info script]] load.tcl]

# Physical-only masters by their LEF class
set spacers {}
set antennas {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch [$master getType] {
      CORE_SPACER - CORE_WELLTAP { lappend spacers [$master getName] }
      CORE_ANTENNACELL { lappend antennas [$master getName] }
    }
  }
}

set counts {spacer 0 antenna 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $spacers} {
    dict incr counts spacer
  } elseif {$name in $antennas} {
    dict incr counts antenna
  } else {
    dict incr counts other
  }
}
puts "instances: [dict get $counts other] logic, [dict get $counts antenna] antenna diodes, [dict get $counts spacer] fill, decap and tap"

# Fill, decap and tap cells carry no signal and stay out of the logic
# netlist. Antenna diodes stay in it, because they load nets that the SPEF
# names.
write_verilog -remove_cells $spacers $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_lvs.v

# The LVS netlist must hold every fill, decap, tap and antenna cell of the database
set in [open $out_dir/${level}_lvs.v]
set written {spacer 0 antenna 0}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master]} {
    if {$master in $spacers} {
      dict incr written spacer
    } elseif {$master in $antennas} {
      dict incr written antenna
    }
  }
}
close $in
foreach kind {spacer antenna} {
  if {[dict get $written $kind] != [dict get $counts $kind]} {
    error "${level}_lvs.v holds [dict get $written $kind] $kind cells, the database [dict get $counts $kind]"
  }
}

# Parasitics, last, because extraction drops the router's patches. The
# kit's pattern rules are the ones that the flow and sign-off extract with.
# Its min, nom and max rule sets (*.magic.rules) model the wires otherwise
# and give the routed channel far more capacitance even at nom, so we extract
# once and corner the capacitance by the header's unit, as the clock ECO does
# (flow/trowel_dmc/eco_clock.tcl).
set rules [env_or HANDOFF_RULES \
  [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]]
use_kit_via_resistance
extract_parasitics -ext_model_file $rules
set extracted $out_dir/${level}_extracted.spef
write_spef $extracted

# Corner copies
# Only the header changes, and the rest is copied as written. A header
# without *C_UNIT 1 PF stops the step, since the scale would be lost.
proc write_corner_spef {extracted corner scale change rules} {
  set in [open $extracted]
  set out [open $::out_dir/${::level}_$corner.spef w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  set scaled 0
  while {[gets $in line] >= 0} {
    if {$line eq ""} break
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      incr scaled
    }
    puts $out $line
  }
  if {$scaled != 1} {
    close $in
    close $out
    error "$extracted: no *C_UNIT 1 PF line in the header"
  }
  puts $out "// $corner corner of $::level, written by flow/handoff/physical.tcl at commit $::commit."
  puts $out "// All three corners come from one extraction of the routed final.odb with the kit's OpenRCX"
  puts $out "// pattern rules ([file tail $rules]), which the layout flow extracts with."
  puts $out "// Capacitance here is $change (*C_UNIT $scale PF). The flow's clock ECO"
  puts $out "// (flow/trowel_dmc/eco_clock.tcl) takes the slow corner as 12% more capacitance than extracted,"
  puts $out "// and the fast corner is its mirror, 12% less. Resistance is not cornered and stays as extracted."
  puts $out ""
  fcopy $in $out
  close $in
  close $out
}

foreach {corner scale change} {slow 1.12 "scaled 12% up" typ 1 "as extracted" fast 0.88 "scaled 12% down"} {
  write_corner_spef $extracted $corner $scale $change $rules
}
file delete $extracted
