# Floorplan, pin, layer and scan targets of a placed level, read from its DEF
# and from the flow's settings. Run in openroad with CHECK_LEVEL, CHECK_DEF
# and CHECK_START_DEF (the floorplan stage, for the starting utilization).

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : ""}]
# CHECK_ROUTED=1 asks for the checks on wires, which then fail on a DEF without routing
set routed_required [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "flow"}]
set kit_ref [file join [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref]

# Targets of the specification
array set target {
  dmc_channel,utilization 0.53
  dmc_channel,aspect 1.5
  dmc_channel,signal_top Metal5
  dmc_channel,supply_layer TopMetal1
  dmc_channel,chains 6
  dmc_channel,grid_layers {Metal5 TopMetal1}
  trowel_dmc,aspect 0.5
  trowel_dmc,signal_top TopMetal1
  trowel_dmc,supply_layer TopMetal2
  trowel_dmc,chains 8
  trowel_dmc,grid_layers {TopMetal1 TopMetal2}
}
set utilization_tolerance 0.01
set aspect_tolerance 0.1
set channel_gap_limit 60.0
set keepout_tolerance 1.0
# Stitched by location, neighbours on a chain lie a few cell rows apart
set scan_link_limit 40.0
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Flow settings
source [file join $flow_dir $level settings.tcl]

# Views
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_filler {master} {
  return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

# Starting utilization, from the floorplan stage
if {$start_def ne ""} {
  read_def $start_def
  set start_utilization [utilization]
  odb::dbChip_destroy [[ord::get_db] getChip]
}
read_def $def_file
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

proc layer_rank {name} {
  return [lsearch -exact $::layer_order $name]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set slack 0.01
  return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

proc same_box {a b tolerance} {
  foreach p $a q $b {
    if {abs($p - $q) > $tolerance} {
      return 0
    }
  }
  return 1
}

proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 6 7}} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [lsearch -exact $layers [$layer getName]] < 0} {
        lappend layers [$layer getName]
      }
    }
  }
  return $layers
}

# Whether any segment, via or patch of a routed wire lies in a box
proc wire_enters {wire box} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set half_width 0.0
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 {
        set previous {}
        set half_width [expr {[um [[$decoder getLayer] getWidth]] / 2}]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        set point [list [um $x] [um $y]]
        if {[llength $previous] > 0} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set segment [list [expr {min($x0, $x1) - $half_width}] [expr {min($y0, $y1) - $half_width}] \
            [expr {max($x0, $x1) + $half_width}] [expr {max($y0, $y1) + $half_width}]]
          if {[overlaps $segment $box]} {
            return 1
          }
        }
        set previous $point
      }
      6 - 7 - 8 {
        if {[llength $previous] > 0} {
          lassign $previous x y
          if {[overlaps [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]] $box]} {
            return 1
          }
        }
      }
      12 {
        return 0
      }
    }
  }
}

proc inst_box {inst} {
  return [box_um [$inst getBBox]]
}

# Side of the die that a port's pin lies on
proc port_side {bterm} {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set distances [list west [expr {$x0 - $::die_x0}] east [expr {$::die_x1 - $x1}] \
    south [expr {$y0 - $::die_y0}] north [expr {$::die_y1 - $y1}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc port_center_x {bterm} {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc check_side {name patterns side} {
  set ports [ports_matching $patterns]
  set wrong {}
  foreach bterm $ports {
    if {[port_side $bterm] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {[llength $ports] > 0 && [llength $wrong] == 0}] $name \
    "[llength $ports] ports on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Edge of a placed macro that its signal pins lie on
proc pin_edge {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  array set count {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    incr count([lindex [lsort -real -stride 2 -index 1 $distances] 0])
  }
  set best ""
  set most -1
  foreach side {west east south north} {
    if {$count($side) > $most} {
      set best $side
      set most $count($side)
    }
  }
  return $best
}

proc insts_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A shape of a master, in the die, for the orientations that macros take here
proc place_shape {shape orient width height bx by} {
  lassign $shape x0 y0 x1 y1
  switch $orient {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    R90 { set corners [list [expr {$height - $y1}] $x0 [expr {$height - $y0}] $x1] }
    R180 { set corners [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
    R270 { set corners [list $y0 [expr {$width - $x1}] $y1 [expr {$width - $x0}]] }
    MX { set corners [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
    MY { set corners [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
    default { error "orientation $orient not handled" }
  }
  lassign $corners a b c d
  return [list [expr {$bx + $a}] [expr {$by + $b}] [expr {$bx + $c}] [expr {$by + $d}]]
}

# Supply pins of a macro with no grid via on them
proc unreached_supply_shapes {inst pin_layer} {
  set block $::block
  lassign [inst_box $inst] bx by
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set orient [$inst getOrient]
  set missing {}
  set total 0
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    set vias {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} continue
          set bottom ""
          if {[$sbox getTechVia] ne "NULL"} {
            set bottom [[[$sbox getTechVia] getBottomLayer] getName]
          } elseif {[$sbox getBlockVia] ne "NULL"} {
            set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
          }
          if {$bottom eq $pin_layer} {
            lappend vias [box_um $sbox]
          }
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $pin_layer} continue
        set shape [place_shape [box_um $geometry] $orient $width $height $bx $by]
        incr total
        set reached 0
        foreach via $vias {
          if {[overlaps $via $shape]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend missing "[$mterm getName]@[format %.1f,%.1f [lindex $shape 0] [lindex $shape 1]]"
        }
      }
    }
  }
  return [list $total $missing]
}

proc check_supply {inst pin_layer} {
  lassign [unreached_supply_shapes $inst $pin_layer] total missing
  result [expr {$total > 0 && [llength $missing] == 0}] "supply [$inst getName]" \
    "[expr {$total - [llength $missing]}] of $total $pin_layer supply shapes have a grid via [lrange $missing 0 3]"
}

# Clock root port of a register, traced back through buffers, inverters,
# clock gates and the functional input of clock muxes
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set visited {}
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
    set net [$iterm getNet]
    if {[info exists ::root_of_net($net)]} {
      set root $::root_of_net($net)
      break
    }
    lappend visited $net
    set input ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input [$bterm getName]
      }
    }
    if {$input ne ""} {
      set root $input
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$cell findITerm A]
    } elseif {[regexp {^sg13g2_(s?lgcp)} $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^sg13g2_mux2} $master]} {
      set iterm [$cell findITerm A0]
    } else {
      set root "?$master"
      break
    }
  }
  foreach net $visited {
    set ::root_of_net($net) $root
  }
  return $root
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_synchronizer_name {name} {
  return [regexp {\.stage[12](\\?\[[0-9]+\\?\])?(\$|_reg|$)} $name]
}

# Loads of a net reached through buffers and delay cells
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $::scan_out_ports [$bterm getName]] >= 0} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set out [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $found
}

# Follow one chain from its scan input to a scan output
proc trace_chain {in_port} {
  set bterm [$::block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "no net on $in_port"]
  }
  set net [$bterm getNet]
  set members {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lassign $load kind item
        lappend names [expr {$kind eq "port" ? $item : [$item getName]}]
      }
      return [list error "after [llength $members] flops the chain has [llength $loads] scan loads {$names} on [$net getName]" $members]
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      return [list end $item $members]
    }
    if {[lsearch -exact $members $item] >= 0} {
      return [list error "loop at [$item getName]" $members]
    }
    lappend members $item
    set q [$item findITerm Q]
    if {[$q getNet] eq "NULL"} {
      return [list error "[$item getName] has no Q net" $members]
    }
    set net [$q getNet]
  }
}

# Shape of the die and starting utilization
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
set aspect [expr {$die_height / $die_width}]
result [expr {abs($aspect - $target($level,aspect)) <= $aspect_tolerance * $target($level,aspect)}] shape \
  [format "height over width %.3f, target %.2f" $aspect $target($level,aspect)]
set placed_utilization [utilization]
if {[info exists target($level,utilization)]} {
  result [expr {abs($utilization - $target($level,utilization)) < 1e-6}] utilization_setting \
    "flow setting $utilization, target $target($level,utilization)"
  if {![info exists start_utilization]} {
    result 0 utilization_start "no floorplan DEF given"
  } else {
    result [expr {abs($start_utilization - $target($level,utilization)) <= $utilization_tolerance}] utilization_start \
      [format "%.1f%% at the floorplan, %.1f%% placed, target %.0f%%" [expr {100 * $start_utilization}] \
        [expr {100 * $placed_utilization}] [expr {100 * $target($level,utilization)}]]
  }
} else {
  puts [format "utilization %.1f%% placed" [expr {100 * $placed_utilization}]]
}

# Every pin inside the die
set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![covers $die [box_um $box]]} {
        lappend outside [$bterm getName]
      }
    }
  }
}
result [expr {[llength $outside] == 0}] pins_inside "[llength $outside] pin shapes outside the die [lrange $outside 0 4]"

# Routing and supply layers
set signal_top [lindex [split $signal_layers -] end]
result [expr {$signal_top eq $target($level,signal_top) && $supply_pin_layer eq $target($level,supply_layer)}] layer_settings \
  "flow: signals up to $signal_top, supply pins on $supply_pin_layer; target $target($level,signal_top) and $target($level,supply_layer)"
set high_signal {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsearch -exact $supply_pin_layers $layer] < 0} {
          lappend supply_pin_layers $layer
        }
      } elseif {[layer_rank $layer] > [layer_rank $target($level,signal_top)]} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [wire_layers $wire] {
    if {[layer_rank $layer] > [layer_rank $target($level,signal_top)]} {
      lappend high_signal [$net getName]
      break
    }
  }
}
if {$routed_required} {
  set wired_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr wired_nets
    }
  }
  result [expr {$wired_nets > 0}] routed "$wired_nets signal nets with wires in $def_file"
}
result [expr {[llength $high_signal] == 0}] signal_layers \
  "[llength $high_signal] signal pins or wires above $target($level,signal_top) [lrange $high_signal 0 4]"
result [expr {$supply_pin_layers eq [list $target($level,supply_layer)]}] supply_pins \
  "supply pins on {$supply_pin_layers}, target $target($level,supply_layer)"
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[layer_rank [[$sbox getTechLayer] getName]] > [layer_rank $target($level,supply_layer)]} {
        incr high_supply
      }
    }
  }
}
result [expr {$high_supply == 0}] supply_layers "$high_supply supply shapes above $target($level,supply_layer)"

# Straps of the core grid on the planned layers, rails and vias aside
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} continue
      set layer [[$sbox getTechLayer] getName]
      if {[lsearch -exact $strap_layers $layer] < 0} {
        lappend strap_layers $layer
      }
    }
  }
}
set missing_layers {}
foreach layer $target($level,grid_layers) {
  if {[lsearch -exact $strap_layers $layer] < 0} {
    lappend missing_layers $layer
  }
}
result [expr {[llength $missing_layers] == 0}] grid_layers \
  "straps on {[lsort $strap_layers]}, target {$target($level,grid_layers)}"

# Every supply pin on a supply net
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_supply] == 0}] supply_connected "[llength $open_supply] supply pins on no net [lrange $open_supply 0 3]"

# Scan chains: count, one clock each, no synchronizer, every scan flop on one
set chain_count [llength $scan_in_ports]
result [expr {$chain_count == $target($level,chains) && [llength $scan_out_ports] == $chain_count}] chain_count \
  "flow: $chain_count chains, target $target($level,chains)"
set on_chain {}
set report {}
foreach in_port $scan_in_ports out_port $scan_out_ports {
  lassign [trace_chain $in_port] status detail members
  if {$status eq "error"} {
    result 0 "chain $in_port" $detail
    continue
  }
  set roots {}
  set synchronizers {}
  foreach inst $members {
    set root [clock_root $inst]
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
    if {[is_synchronizer_name [$inst getName]]} {
      lappend synchronizers [$inst getName]
    }
    lappend on_chain $inst
  }
  set ok [expr {$detail eq $out_port && [llength $roots] == 1 && [llength $members] > 0 && [llength $synchronizers] == 0}]
  result $ok "chain $in_port" "[llength $members] flops to $detail (expected $out_port), clocks {$roots}, synchronizer flops [llength $synchronizers] [lrange $synchronizers 0 2]"
  set link_length 0.0
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [inst_box [lindex $members [expr {$i - 1}]]] ax ay
    lassign [inst_box [lindex $members $i]] bx by
    set link_length [expr {$link_length + abs($ax - $bx) + abs($ay - $by)}]
  }
  set mean_link [expr {[llength $members] > 1 ? $link_length / ([llength $members] - 1) : 0.0}]
  # A good tour through n points spread over an area A has a mean step of
  # about 0.71 sqrt(A / n); twice that, or the fixed limit for dense chains,
  # still tells a chain stitched by location from one stitched at random.
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [inst_box $inst] x0 y0
    lappend xs $x0
    lappend ys $y0
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) \
    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  set limit [expr {max($scan_link_limit, 2 * 0.71 * sqrt($spread / [llength $members]))}]
  result [expr {$mean_link <= $limit}] "chain_order $in_port" \
    [format "mean distance between neighbours %.1f um, limit %.1f" $mean_link $limit]
}
set scan_count 0
set missing {}
set on_chain [lsort -unique $on_chain]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_count
  if {[lsearch -sorted $on_chain $inst] < 0} {
    lappend missing [$inst getName]
  }
}
result [expr {[llength $missing] == 0 && $scan_count > 0}] chains_complete \
  "$scan_count scan flops, [llength $missing] on no chain [lrange $missing 0 4]"
set swapped_synchronizers {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_s?df} [$master getName]]} continue
  if {[is_synchronizer_name [$inst getName]]} {
    if {[is_scan_flop $inst]} {
      lappend swapped_synchronizers [$inst getName]
    }
  } elseif {![is_scan_flop $inst] && [regexp {^sg13g2_dfrbp} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $swapped_synchronizers] == 0 && [llength $plain] == 0}] scan_swap \
  "[llength $swapped_synchronizers] synchronizer flops swapped, [llength $plain] other flops left plain [lrange $plain 0 4]"

# Shift enable on its own tree of buffers and inverter pairs
set enable_port [$block findBTerm scan_en]
set todo {}
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  result 0 scan_enable_port "no net on scan_en"
} else {
  set todo [list [list [$enable_port getNet] 0]]
}
set stray {}
set inverted {}
set enables 0
set gates 0
set blocks 0
while {[llength $todo] > 0} {
  lassign [lindex $todo 0] net parity
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop $inst]} {
      incr enables
      if {$parity} {
        lappend inverted [$inst getName]
      }
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      incr gates
    } elseif {$master eq "sg13g2_antennanp"} {
      # A diode at the partition's edge loads nothing
    } elseif {[[$inst getMaster] getType] eq "BLOCK" && [[$iterm getMTerm] getName] eq "scan_en"} {
      incr blocks
    } elseif {[regexp {^sg13g2_buf} $master]} {
      lappend todo [list [[$inst findITerm X] getNet] $parity]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend todo [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    } else {
      lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {$enables == $scan_count && [llength $stray] == 0 && [llength $inverted] == 0}] scan_enable \
  "scan_en reaches $enables of $scan_count scan flops and $gates clock gates and $blocks partitions through buffers, [llength $inverted] inverted, [llength $stray] other loads [lrange $stray 0 2]"

if {$level eq "dmc_channel"} {
  # Write-buffer SRAMs: two columns, pins facing the logic between them
  set wide [insts_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  set narrow [insts_of RM_IHPSG13_2P_256x16_c2_bm_bist]
  result [expr {[llength $wide] == 2 && [llength $narrow] == 1}] sram_count \
    "[llength $wide] of 256x32 and [llength $narrow] of 256x16, expected 2 and 1"
  set west_count 0
  foreach inst [concat $wide $narrow] {
    lassign [inst_box $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    set edge [pin_edge $inst]
    if {abs($x0 - $core_x0) < 1.0} {
      set ok [expr {$orient eq "R90" && $edge eq "east"}]
      set side west
      incr west_count
    } elseif {abs($x1 - $core_x1) < 1.0} {
      set ok [expr {$orient eq "R270" && $edge eq "west" && [lsearch -exact $narrow $inst] < 0}]
      set side east
    } else {
      set ok 0
      set side "off the core edges"
    }
    result $ok "sram [$inst getName]" "[[$inst getMaster] getName] $side, $orient, pins $edge"
  }
  result [expr {$west_count == 2}] sram_columns "$west_count SRAMs in the west column, expected 2"

  # Grid on every supply pin of every SRAM, VDDARRAY! included
  foreach inst [concat $wide $narrow] {
    check_supply $inst Metal4
  }

  # Pins by interface: host side north, ring in at its west end and out at
  # its east end, DFI south
  check_side pins_north {req_* wdat_* wack_* rret_* ring_in_* ring_out_* scan_* ctl_clk ring_clk} north
  check_side pins_south {dfi_*} south
  set others [ports_matching {req_* wdat_* wack_* rret_* scan_*}]
  set west_most 1e9
  set east_most -1e9
  foreach bterm $others {
    set x [port_center_x $bterm]
    set west_most [expr {min($west_most, $x)}]
    set east_most [expr {max($east_most, $x)}]
  }
  set ring_in_east -1e9
  foreach bterm [ports_matching {ring_in_*}] {
    set ring_in_east [expr {max($ring_in_east, [port_center_x $bterm])}]
  }
  set ring_out_west 1e9
  foreach bterm [ports_matching {ring_out_*}] {
    set ring_out_west [expr {min($ring_out_west, [port_center_x $bterm])}]
  }
  result [expr {$ring_in_east < $west_most && $ring_out_west > $east_most}] ring_ends \
    [format "ring_in up to x %.1f, other north pins %.1f to %.1f, ring_out from x %.1f" \
      $ring_in_east $west_most $east_most $ring_out_west]
}

if {$level eq "trowel_dmc"} {
  # Keep-out: centred on the south edge, a fifth of the width and a quarter
  # of the height, blocked for cells and signal routing, and empty
  set keep_width [expr {$die_width / 5}]
  set keep_height [expr {$die_height / 4}]
  set keep_x0 [expr {$die_x0 + ($die_width - $keep_width) / 2}]
  set keepout [list $keep_x0 $die_y0 [expr {$keep_x0 + $keep_width}] [expr {$die_y0 + $keep_height}]]
  set placement_blocked 0
  set misfits {}
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[covers $box [list $keep_x0 $core_y0 [expr {$keep_x0 + $keep_width}] [expr {$die_y0 + $keep_height}]]]} {
      set placement_blocked 1
    }
    if {[overlaps $box $keepout] && ![same_box $box $keepout $keepout_tolerance]} {
      lappend misfits [format "placement %.1f %.1f %.1f %.1f" {*}$box]
    }
  }
  result $placement_blocked keepout_placement [format "placement blockage over %.1f %.1f %.1f %.1f" {*}$keepout]
  set unblocked {}
  foreach layer [lrange $layer_order 0 [layer_rank $target($level,signal_top)]] {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers [box_um $box] $keepout]} {
        set found 1
      }
    }
    if {!$found} {
      lappend unblocked $layer
    }
  }
  result [expr {[llength $unblocked] == 0}] keepout_routing "signal layers without a routing blockage over the keep-out: {$unblocked}"

  # A blockage that only covers the keep-out could still be larger or off centre
  foreach obstruction [$block getObstructions] {
    set box [box_um [$obstruction getBBox]]
    if {[overlaps $box $keepout] && ![same_box $box $keepout $keepout_tolerance]} {
      lappend misfits [format "%s %.1f %.1f %.1f %.1f" [[[$obstruction getBBox] getTechLayer] getName] {*}$box]
    }
  }
  result [expr {[llength $misfits] == 0}] keepout_size \
    [format "%d blockages over the keep-out differ from %.1f %.1f %.1f %.1f (%.1f x %.1f um) by more than %.1f um %s" \
      [llength $misfits] {*}$keepout $keep_width $keep_height $keepout_tolerance [lrange $misfits 0 2]]
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [inst_box $inst] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  set wired {}
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    if {[wire_enters $wire $keepout]} {
      lappend wired [$net getName]
    }
  }
  result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] cells in the keep-out [lrange $inside 0 4]"
  if {$routed_nets > 0} {
    result [expr {[llength $wired] == 0}] keepout_wires "[llength $wired] signal nets whose wires reach into the keep-out [lrange $wired 0 4]"
  } elseif {$routed_required} {
    result 0 keepout_wires "no signal net of $def_file is routed, so the wires can't be judged"
  } else {
    puts "NOT JUDGED keepout_wires: $def_file has no routing; run with CHECK_ROUTED=1 on the routed DEF"
  }

  # Channels in R0 along the south edge, two on each side of the keep-out
  set channels {}
  foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result 0 "channel $name" "not found"
      continue
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    result [expr {[$inst getOrient] eq "R0" && $y0 - $core_y0 < $channel_gap_limit}] "channel $name" \
      [format "%s at %.1f %.1f, %.1f um above the core's south edge" [$inst getOrient] $x0 $y0 [expr {$y0 - $core_y0}]]
    lappend channels [inst_box $inst]
  }
  if {[llength $channels] == 4} {
    lassign $channels ch0 ch1 ch2 ch3
    set order_ok [expr {[lindex $ch1 2] <= [lindex $keepout 0] && [lindex $ch2 0] >= [lindex $keepout 2] \
      && [lindex $ch0 2] <= [lindex $ch1 0] && [lindex $ch2 2] <= [lindex $ch3 0]}]
    set gaps [list [expr {[lindex $ch1 0] - [lindex $ch0 2]}] [expr {[lindex $keepout 0] - [lindex $ch1 2]}] \
      [expr {[lindex $ch2 0] - [lindex $keepout 2]}] [expr {[lindex $ch3 0] - [lindex $ch2 2]}]]
    set widest [tcl::mathfunc::max {*}$gaps]
    result [expr {$order_ok && $widest <= $channel_gap_limit}] channel_row \
      [format "gaps u_ch0-u_ch1 %.1f, u_ch1-keep-out %.1f, keep-out-u_ch2 %.1f, u_ch2-u_ch3 %.1f um, limit %.0f" {*}$gaps $channel_gap_limit]
  }

  # Reorder SRAMs: one column above the keep-out, pairs facing each other
  set robs {}
  foreach inst [insts_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
    if {[string match *rob* [$inst getName]]} {
      lappend robs [list [lindex [inst_box $inst] 1] $inst]
    }
  }
  set robs [lsort -real -index 0 $robs]
  set column_ok [expr {[llength $robs] == 8}]
  set pairs_ok 1
  set xs {}
  foreach item $robs {
    set inst [lindex $item 1]
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend xs $x0
    if {$y0 < [lindex $keepout 3] || $x0 < [lindex $keepout 0] - $keep_width || $x1 > [lindex $keepout 2] + $keep_width} {
      set column_ok 0
    }
  }
  if {[llength $xs] > 0 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 1.0} {
    set column_ok 0
  }
  for {set i 0} {$i + 1 < [llength $robs]} {incr i 2} {
    set lower [lindex $robs $i 1]
    set upper [lindex $robs [expr {$i + 1}] 1]
    if {[pin_edge $lower] ne "north" || [pin_edge $upper] ne "south"} {
      set pairs_ok 0
    }
  }
  result $column_ok rob_column "[llength $robs] reorder SRAMs, one column above the keep-out"
  result [expr {$pairs_ok && [llength $robs] == 8}] rob_pairs "pairs face shared pin channels"
  foreach item $robs {
    check_supply [lindex $item 1] Metal4
  }
  foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      check_supply $inst TopMetal1
    }
  }

  # Pins by interface
  check_side pins_north {axi0_* axi1_* ctl_clk fab_clk} north
  check_side pins_west {ring_in_* ring_out_* scan_* ring_clk scan_clk} west
  set far {}
  foreach bterm [ports_matching {axi0_* axi1_* ctl_clk fab_clk}] {
    set x [port_center_x $bterm]
    if {abs($x - ($die_x0 + $die_x1) / 2) > $die_width / 4} {
      lappend far [$bterm getName]
    }
  }
  result [expr {[llength $far] == 0}] pins_centre "[llength $far] AXI and clock pins beyond a quarter width from the centre [lrange $far 0 3]"
  foreach index {0 1 2 3} {
    set ports [ports_matching [list dfi${index}_*]]
    set inst [$block findInst u_ch$index]
    set wrong {}
    if {$inst ne "NULL"} {
      lassign [inst_box $inst] x0 y0 x1 y1
      foreach bterm $ports {
        set x [port_center_x $bterm]
        if {[port_side $bterm] ne "south" || $x < $x0 || $x > $x1} {
          lappend wrong [$bterm getName]
        }
      }
    }
    result [expr {$inst ne "NULL" && [llength $ports] > 0 && [llength $wrong] == 0}] pins_dfi$index \
      "[llength $ports] ports, [llength $wrong] not on the south edge below u_ch$index [lrange $wrong 0 3]"
  }
}

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
