# Abstract LEF of a level, written as flow/dmc_channel/abstract.tcl writes the channel's

source [file join [file dirname [info script]] load.tcl]

write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
