# Clock and enable trees of the top: procs that the tree stage uses

proc mux_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock: no instance $name"
  }
  return [[$inst findITerm X] getNet]
}

# Take the pins PIN of instances of MASTER off a net and return them
proc detach_pins {net master pin} {
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq $pin} {
      $iterm disconnect
      lappend detached $iterm
    }
  }
  return $detached
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer NAME placed at X Y (um) between net FROM and a new net. Net
# names differ from instance names: in a SPEF, a node NET:N of a net named
# like an instance is read as a pin of that instance and lost.
proc place_buffer {name master x y from} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu_of $x] [dbu_of $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $from
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $net
}

# Clock arrival at a pin on the rising edge in ns, midway between early
# and late. With several corners loaded, ::latency_scene names the one.
proc rise_latency {pin} {
  set scene {}
  if {[info exists ::latency_scene]} {
    set scene [list -scene $::latency_scene]
  }
  sta::redirect_string_begin
  report_arrival {*}$scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_latency $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc latency_range {pins} {
  set values {}
  foreach pin $pins {
    lappend values [rise_latency $pin]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Clock pins of the registers of a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "dmc_channel" && ![string match RM_IHPSG13_* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Delay a branch: cells go in ahead of LOADS (pins on one net) until the
# mean arrival at MEASURE reaches TARGET. Delay cells take the large steps
# and a buffer the last one.
proc delay_branch {name loads measure target} {
  set steps {}
  for {set step 0} {$step < 40} {incr step} {
    set now [mean_latency $measure]
    set missing [expr {$target - $now}]
    if {$missing < 0.05} break
    if {$missing > 0.6} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$missing > 0.3} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_1
    }
    set first [lindex [get_pins $loads] 0]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $first]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
      -buffer_name ${name}_delay -net_name ${name}_delay_net \
      -location [list [expr {$x / double([dbu_of 1])}] [expr {$y / double([dbu_of 1])}]]
    estimate_parasitics -placement
    set after [mean_latency $measure]
    lappend steps [format "%s %.3f" $cell [expr {$after - $now}]]
    if {$after > $target + 0.03 && $cell eq "sg13g2_buf_1"} break
  }
  return $steps
}

# Internal insertion of a hardened block at a clock pin: the block's
# max_clock_tree_path arc, read from its Liberty view at the pin's slew
proc clock_tree_path {lib_file pin_name slew} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  if {![regexp -indices "pin\\(\"$pin_name\"\\)" $text at]} {
    error "clock: no pin $pin_name in $lib_file"
  }
  set start [lindex $at 0]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$arc < 0} {
    error "clock: no max_clock_tree_path at $pin_name in $lib_file"
  }
  if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "clock: unreadable max_clock_tree_path at $pin_name"
  }
  if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
    error "clock: no template $template in $lib_file"
  }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew < [lindex $index [expr {$i + 1}]]} break
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Split items {x y payload} into groups of at most MAX by halving along the
# wider side, so that each group is compact
proc split_by_place {items max} {
  if {[llength $items] <= $max} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  # Halves of whole groups, so that leaves come out full
  set groups [expr {int(ceil([llength $items] / double($max)))}]
  set half [expr {($groups / 2) * $max}]
  if {$half == 0} {
    set half [expr {[llength $items] / 2}]
  }
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max] \
    [split_by_place [lrange $sorted $half end] $max]]
}

# Buffer tree for a high-fanout input: the buffers that repair built on the
# port's net are removed and the sinks grouped by place, eight to a driver,
# level by level up to a buffer at the port
proc port_buffer_tree {port_name name cells} {
  set block [ord::get_db_block]
  set root [port_net $port_name]
  set sinks {}
  set buffers {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        error "$port_name: inverter [$inst getName] in the tree"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $root} {
      odb::dbNet_destroy $net
    }
  }
  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    lassign [iterm_location $iterm] x y
    lappend items [list $x $y $iterm]
  }
  set level 0
  set count 0
  set nets {}
  while {[llength $items] > 8 || $level == 0} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set next {}
    foreach group [split_by_place $items 8] {
      set sx 0
      set sy 0
      foreach item $group {
        incr sx [lindex $item 0]
        incr sy [lindex $item 1]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set net [place_buffer ${name}_${level}_$count $cell [expr {$x / double([dbu_of 1])}] \
        [expr {$y / double([dbu_of 1])}] $root]
      lappend nets $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [[$block findInst ${name}_${level}_$count] findITerm A]]
      incr count
    }
    foreach item $next {
      [lindex $item 2] disconnect
    }
    set items $next
    incr level
  }
  # The top of the tree is driven from a buffer at the port
  set pin [[$block findBTerm $port_name] getBBox]
  set net [place_buffer ${name}_port [lindex $cells end] [expr {[$pin xMin] / double([dbu_of 1])}] \
    [expr {[$pin yMin] / double([dbu_of 1])}] $root]
  foreach item $items {
    [lindex $item 2] connect $net
  }
  lappend nets $net
  puts "$port_name: [llength $buffers] buffers removed, [expr {$count + 1}] placed in $level levels for [llength $sinks] pins"
  return $nets
}
