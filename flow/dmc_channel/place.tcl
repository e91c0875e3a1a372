# Channel partition placement. PLACE_STEP=global stops after global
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

# Repair and legalization. Every switching port gets a buffer of its own,
# which later repairs keep.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over an input that already meets a buffer, which a
# later repair may remove (ctl_rst_n lost its own so). Such buffers are
# kept, and an input without one gets one here.
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set buffers {}
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend buffers $cell
    }
  }
  if {[llength $loads] > 0 && [llength $buffers] == [llength $loads]} {
    set_dont_touch $buffers
  } elseif {[llength $loads] > 0} {
    set_dont_touch [insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell sg13g2_buf_1 \
      -buffer_name [get_name $port]_buffer -net_name [get_name $port]_buffered]
  }
}
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage place
