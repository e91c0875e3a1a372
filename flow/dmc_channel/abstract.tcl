# Channel abstract for the top: LEF, or the Liberty view of one corner
set start_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
set signoff_constraints 1
if {$start_stage ni {floorplan gplace place}} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]

set abstract_dir [env_or ABSTRACT_DIR build/dmc_channel/abstract]
file mkdir $abstract_dir

if {[env_or ABSTRACT_VIEW lef] eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/dmc_channel.lef
} else {
  # Routed stages time the tree on the stage's extracted parasitics
  if {[file exists [stage_path $start_stage spef]]} {
    set_propagated_clock [all_clocks]
    read_spef [stage_path $start_stage spef]
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name dmc_channel_$corner $abstract_dir/dmc_channel_$corner.lib
}
