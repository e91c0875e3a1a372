# Channel partition final views. FINAL_STEP=report times the final layout
# at the corner PNR_CORNER, in a session of its own.
set final_step [expr {[info exists ::env(FINAL_STEP)] ? $::env(FINAL_STEP) : "write"}]
set ::clock_tree_built 1

if {$final_step eq "report"} {
  set start_stage final
  source [file join [file dirname [info script]] setup.tcl]
  source [file join [file dirname [info script]] schedule.tcl]
  set_propagated_clock [all_clocks]
  read_spef [stage_path final spef]
  report_schedule $schedule [report_file final_${corner}_schedule.rpt]
  report_clock_latency > [report_file final_${corner}_latency.rpt]
  report_stage_timing final_$corner
  exit
}

set start_stage eco
source [file join [file dirname [info script]] setup.tcl]

# Extraction drops the router's patches, so the views are written first
save_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path final spef]
