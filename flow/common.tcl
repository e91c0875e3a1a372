# Shared settings and procs of the layout flow

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Kit and platform
set kit_ref [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set platform_dir [file join [env_or FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set tech_lef [env_or KIT_TECH_LEF $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set cell_lef [env_or KIT_CELL_LEF $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set sram_dir $kit_ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set corner [env_or PNR_CORNER slow]
array set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc cell_libs {corner} {
  set name [string toupper $corner]
  return [env_or KIT_LIB_$name \
    $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$::corner_suffix($corner).lib]
}

proc sram_libs {corner} {
  set libs {}
  foreach master $::sram_masters {
    lappend libs $::sram_dir/lib/${master}_$::sram_corner_suffix($corner).lib
  }
  return $libs
}

proc sram_lefs {} {
  set lefs {}
  foreach master $::sram_masters {
    lappend lefs $::sram_dir/lef/$master.lef
  }
  return $lefs
}

# Cells kept out of placement and repair
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
  sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
}

set thread_count [env_or PNR_THREADS 4]
set_thread_count $thread_count

# Via resistance. The platform's RC file gives every via a tenth of the
# kit's resistance per cut (2 ohm for 20 on Via1 to Via4), and the database
# keeps what it was last given, so extraction took the vias ten times too
# light. Sign-off extracts with the kit's figures, so we set them back after
# the RC file: each cut layer takes the RESISTANCE of the kit's tech LEF.
proc use_kit_via_resistance {} {
  set in [open $::tech_lef]
  set layer ""
  set type ""
  set count 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      # set_layer_rc takes kilo-ohms, the unit of the cells' Liberty
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      set given [[[ord::get_db_tech] findLayer $layer] getResistance]
      if {abs($given - $ohms) > 1e-6 * $ohms} {
        error "via $layer holds $given ohm after set_layer_rc, the kit's LEF gives $ohms"
      }
      incr count
    }
  }
  close $in
  if {$count == 0} {
    error "no cut layer resistance found in $::tech_lef"
  }
}

# Stage databases
proc stage_path {name suffix} {
  return [file join $::pnr_dir $name.$suffix]
}

proc save_stage {name} {
  file mkdir $::pnr_dir
  # Cells added by stitching and repair get their supplies here
  global_connect
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
  write_verilog [stage_path $name v]
  puts "saved stage $name in $::pnr_dir"
}

proc report_file {name} {
  file mkdir [file join $::pnr_dir reports]
  return [file join $::pnr_dir reports $name]
}

proc dbu_of {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / [dbu_of 1]}] [expr {double([$master getHeight]) / [dbu_of 1]}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Instances of the named masters, sorted by name
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set std 0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } else {
      set std [expr {$std + $area}]
    }
  }
  return [list $std $macro]
}

# Scan: plain flops and their scan twins
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Flops of the two-flop synchronizers (dmc_sync2 and dmc_reset_sync). Both
# wrappers name their registers stage1 and stage2, so a flop is taken as a
# synchronizer stage when its name ends in stage1 or stage2 and the flop of
# the other stage with the same prefix and bit exists.
proc synchronizer_flops {} {
  set block [ord::get_db_block]
  set pattern {^(.*)\.stage([12])((\\?\[[0-9]+\\?\])?)(\$.*|_reg.*)?$}
  set stages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp $pattern [$inst getName] -> prefix stage bit]} {
      dict lappend stages "$prefix$bit" $inst
    }
  }
  set found {}
  dict for {key insts} $stages {
    if {[llength $insts] == 2} {
      lappend found {*}$insts
    }
  }
  return $found
}

proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set new [odb::dbInst_create $block $master "${name}__swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$new findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $new rename $name
  return $new
}

# Swap every flop but the synchronizer stages for its scan twin, with the
# shift enable joined at once and the scan input left open until stitching.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set keep [synchronizer_flops]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![info exists ::scan_twin($old)]} continue
    if {[lsearch -exact $keep $inst] >= 0} continue
    set new [replace_master $inst [$db findMaster $::scan_twin($old)]]
    [$new findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $keep] synchronizer flops kept"
  return $swapped
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a serpentine of horizontal bands, running south from
# the north edge or north from the south edge
proc serpentine_order {insts band direction} {
  set sign [expr {$direction eq "south" ? -1.0 : 1.0}]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {entier(floor($sign * $y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc sort_by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [inst_center $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Chains of one domain: the flops are cut into upright strips of equal
# count, and each chain runs south through the west half of its strip and
# back north through the east half, so that both of its ends lie near the
# north edge with the scan ports.
proc domain_chains {insts pieces band} {
  set sorted [sort_by_x $insts]
  set count [llength $sorted]
  set chains {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set strip [lrange $sorted [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [serpentine_order [lrange $strip 0 [expr {$half - 1}]] $band south]
    set up [serpentine_order [lrange $strip $half end] $band north]
    lappend chains [concat $down $up]
  }
  return $chains
}

# Share chains out over domains by flop count, at least one each
proc share_chains {counts total} {
  set domains [dict keys $counts]
  if {[llength $domains] > $total} {
    error "scan: [llength $domains] clock domains but only $total chains"
  }
  set flops 0
  dict for {domain count} $counts { incr flops $count }
  set shares {}
  dict for {domain count} $counts { dict set shares $domain 1 }
  for {set left [expr {$total - [llength $domains]}]} {$left > 0} {incr left -1} {
    set best ""
    set best_load -1.0
    dict for {domain count} $counts {
      set load [expr {double($count) / [dict get $shares $domain]}]
      if {$load > $best_load} {
        set best $domain
        set best_load $load
      }
    }
    dict incr shares $best
  }
  return $shares
}

# Drop a cell whose outputs drive nothing, and then the drivers of its inputs
proc remove_if_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unused [$iterm getInst]
      }
    }
  }
}

# Drive an output port from a net through a new buffer, cutting the port's
# old driver (the RTL ties the scan outputs low).
proc drive_port {port_name net buffer name} {
  set block [ord::get_db_block]
  set target [port_net $port_name]
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_if_unused $driver
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $target
  return $inst
}

# Put a cell just inside the core, next to a port's pin
proc place_near_port {inst port} {
  set block [ord::get_db_block]
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Stitch the scan flops into chains by clock domain and place order. Chains
# take the scan ports in order of the names given; clocks are taken from
# the SDC that is loaded.
proc scan_stitch {in_ports out_ports {band 40.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_flops]
  set domains {}
  foreach inst $flops {
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
      error "scan: [$inst getName] is clocked by {$clocks}, needs exactly one clock"
    }
    dict lappend domains [lindex $clocks 0] $inst
  }
  set counts {}
  foreach domain [lsort [dict keys $domains]] {
    dict set counts $domain [llength [dict get $domains $domain]]
  }
  set shares [share_chains $counts [llength $in_ports]]

  set chain 0
  set chains {}
  dict for {domain count} $counts {
    foreach members [domain_chains [dict get $domains $domain] [dict get $shares $domain] [expr {int($band * $dbu)}]] {
      set previous [port_net [lindex $in_ports $chain]]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]__q"]
          $q connect $net
        }
        set previous [$q getNet]
      }
      # The port's buffer stands at the pin; repair buffers the way there
      set port [lindex $out_ports $chain]
      set buffer [drive_port $port $previous sg13g2_buf_4 "scan_out_buffer_$chain"]
      place_near_port $buffer $port
      lappend chains [list $chain $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr chain
    }
  }
  global_connect
  return $chains
}

proc report_chains {chains file} {
  set out [open $file w]
  puts $out [format "%-6s %-10s %7s  %s" chain clock flops "first ... last"]
  foreach chain $chains {
    lassign $chain index clock length first last
    puts $out [format "%-6d %-10s %7d  %s ... %s" $index $clock $length $first $last]
  }
  close $out
  puts [exec cat $file]
}

proc inst_origin {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Edge of a placed macro that its signal pins lie on
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict incr sums $nearest
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Slow-corner timing of a placed stage
proc report_stage_timing {stage} {
  set file [report_file ${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $file
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec grep -E {^(tns|wns|worst slack)} $file]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Antenna diodes on the nets that cross a partition's edge. The partition's
# abstract carries no antenna figures, so the router cannot see the gate
# area on the other side: the diode goes beside the gate here instead.
proc add_edge_diodes {nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set gate [$iterm getInst]
      set diode [odb::dbInst_create $block $master "edge_diode_$count"]
      [$diode findITerm A] connect $net
      lassign [$gate getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  detailed_placement
  puts "edge diodes: $count"
}

# Signal nets of a level's input ports, and those driven by its partitions
proc input_port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc partition_output_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dmc_channel"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Checks that stop a stage: endpoints without a setup check, clock faults,
# macros off the core or the manufacturing grid or overlapping, and supply
# pins on no net. An endpoint whose hold alone is cut by an exception, as at
# the asynchronous resets of the partitions, still has its setup bound and
# passes.
proc stage_checks {stage} {
  set file [report_file ${stage}_checks.rpt]
  set endpoints [report_file ${stage}_endpoints.rpt]
  check_setup -verbose -unconstrained_endpoints > $endpoints
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $file
  set faults 0
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string match Warning* $line]} {
      incr faults
    }
  }
  close $in
  set out [open $file a]
  set in [open $endpoints]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      puts $out "endpoint $name has no setup check"
      incr faults
    }
  }
  close $in

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu_of 0.005]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid || [$box yMin] % $grid || ![$inst isFixed]} {
      puts $out "macro [$inst getName] is off the core or the grid, or not fixed"
      incr faults
    }
    foreach other $macros {
      set a [$other getBBox]
      if {[$box xMin] < [$a xMax] && [$a xMin] < [$box xMax] && [$box yMin] < [$a yMax] && [$a yMin] < [$box yMax]} {
        puts $out "macro [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
    lappend macros $inst
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts $out "supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net"
        incr faults
      }
    }
  }
  close $out
  if {$faults > 0} {
    puts [exec cat $file]
    error "$stage: $faults faults, see $file"
  }
  puts "$stage: constraints, macros and supplies checked"
}

# Skew schedule

# Offsets in ns of one level's groups, from the skew schedule table of the
# specification. Columns are cut at the table's border line, and a row
# that leaves the group column empty continues the row above it.
proc read_skew_schedule {file level} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set start [lsearch -exact $lines "Skew schedule"]
  if {$start < 0} {
    error "skew schedule: no section in $file"
  }
  set border ""
  set borders 0
  set schedule {}
  foreach line [lrange $lines $start end] {
    if {[regexp {^=+( +=+)+ *$} $line]} {
      if {$border eq ""} {
        set border $line
      }
      incr borders
      if {$borders == 3} break
      continue
    }
    if {$borders != 2 || [string trim $line] eq ""} continue
    set columns {}
    set from 0
    foreach rule [regexp -all -inline -indices {=+} $border] {
      lassign $rule first last
      lappend columns [string trim [string range $line $from $last]]
      set from [expr {$last + 1}]
    }
    lassign $columns group row_level - offset
    if {$group eq "" || $row_level ne $level} continue
    if {![string is double -strict $offset] || abs($offset) > 1.5} {
      error "skew schedule: offset '$offset' of $group is not a number within 1.5 ns"
    }
    dict set schedule $group $offset
  }
  if {[dict size $schedule] == 0} {
    error "skew schedule: no group of level $level in $file"
  }
  return $schedule
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc iterm_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Register and macro clock pins of a clock that no group of the schedule holds
proc unscheduled_pins {clock scheduled} {
  set skip {}
  foreach pin $scheduled {
    dict set skip [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $skip [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Drop clock buffers that drive nothing, and then their drivers if they
# are left driving nothing
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} continue
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} continue
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
          lappend next $input
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Repair of setup, hold and limits on a routed database, in OpenROAD's own
# commands: repair on the current parasitics, legalize the changed cells and
# route again only what changed. A tool layer may give a stronger version
# of the same proc (LAYOUT_HOOKS, sourced below).
proc repair_routed {setup_margin hold_margin rules} {
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
}

# Pins of every signal net, and the master and place of every cell
proc layout_snapshot {} {
  set nets {}
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $nets $cells]
}

# Nets whose pins changed, or whose cells moved or changed size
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
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  return $touched
}

if {[env_or LAYOUT_HOOKS ""] ne ""} {
  source $::env(LAYOUT_HOOKS)
}
