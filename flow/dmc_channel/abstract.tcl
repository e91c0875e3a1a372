# Channel LEF abstract for the top, from the routed channel
set start_stage final
set signoff_constraints 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set abstract_dir [env_or ABSTRACT_DIR build/dmc_channel/abstract]
file mkdir $abstract_dir

write_abstract_lef -bloat_occupied_layers $abstract_dir/dmc_channel.lef
