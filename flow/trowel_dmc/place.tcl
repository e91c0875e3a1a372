# Top placement. PLACE_STEP=global stops after global
# placement and scan stitching; PLACE_STEP=detail goes on from there.
set place_step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "all"}]
set start_stage [expr {$place_step eq "detail" ? "gplace" : "floorplan"}]
source [file join [file dirname [info script]] setup.tcl]

if {$place_step ne "detail"} {
  # Timing-driven global placement
  global_placement -timing_driven -density 0.62

  # Scan chains by clock domain and place order
  set chains [scan_stitch $scan_in_ports $scan_out_ports]
  report_chains $chains [report_file scan_chains.rpt]

  estimate_parasitics -placement
  report_stage_timing gplace
  stage_checks gplace
  save_stage gplace
  if {$place_step eq "global"} {
    exit
  }
}

# Port buffers. Those of the DFI ports go in by hand into the rows below
# the channels, straight under the channel pin, and the DFI nets on both
# sides of them stay as drawn. scan_mode, held by case analysis, gets its
# buffer by hand too.
buffer_ports
set block [ord::get_db_block]
set clock_ports {ctl_clk fab_clk ring_clk scan_clk scan_mode}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match dfi* $name] || [lsearch -exact $clock_ports $name] >= 0 || $net eq "NULL"
      || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
    -buffer_name port_${name} -net_name port_${name}_net]
  place_near_port [$block findInst [get_full_name $buffer]] $name
  puts "place: port buffer for $name by hand"
}
# Repair takes out the buffer of a reset port that feeds only the reset
# synchronizer and the scan bypass, so these are held
foreach port {ctl_rst_n fab_rst_n ring_rst_n} {
  set_dont_touch [get_cells [[[lindex [[port_net $port] getITerms] 0] getInst] getName]]
}
set dfi_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match dfi* [$bterm getName]]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getName] ne "dmc_channel"} {
    error "place: port [$bterm getName] was buffered"
  }
  unset_dont_touch [get_nets [$net getName]]
  set pin [$bterm getBBox]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
    -buffer_name dfi_port -net_name dfi_port_net \
    -location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / [dbu_of 1]}] [expr {[[$block getCoreArea] yMin] / double([dbu_of 1])}]]]
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
  set_dont_touch $buffer
  incr dfi_buffers
}
puts "place: $dfi_buffers DFI port buffers"
set mode_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports scan_mode]] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered]
place_near_port [[ord::get_db_block] findInst [get_full_name $mode_buffer]] scan_mode

# Repair and legalization
estimate_parasitics -placement
repair_design

# Repair gives each SRAM pin its own tie cell; these go into the fenced
# rows along the pin channels. Each SRAM output that is read gets a buffer
# there too: from the pin to the first cell outside the channel is a few
# hundred microns, more than the SRAM's 0.06 pF output limit allows.
set tie_group [[ord::get_db_block] findGroup sram_ties]
set fenced 0
set read_buffers 0
foreach sram [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    set pin [$iterm getBBox]
    set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
    set name [string map {\\ "" [ _ ] _ . _} "sram_read_[$sram getName]_[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $name -net_name ${name}_net \
      -location [list [expr {[$pin xMin] / double([dbu_of 1])}] [expr {[$pin yMin] / double([dbu_of 1]) + $side * 6.0}]]]
    set_dont_touch $buffer
    $tie_group addInst [[ord::get_db_block] findInst [get_full_name $buffer]]
    incr read_buffers
  }
}
foreach inst [instances_of {sg13g2_tielo sg13g2_tiehi}] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {[string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} {
        $tie_group addInst $inst
        incr fenced
        break
      }
    }
  }
}
puts "place: $fenced tie cells and $read_buffers read buffers fenced at the SRAM pins"
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage place
