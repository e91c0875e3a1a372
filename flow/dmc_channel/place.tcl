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

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage place
