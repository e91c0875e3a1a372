# Top final views: database, DEF, netlist and SPEF of the routed top
set start_stage eco
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Extraction drops the router's patches, so the views are written first
save_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path final spef]
