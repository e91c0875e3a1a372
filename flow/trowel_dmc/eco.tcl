# Top repair on global routes, first version
set start_stage cts
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Routing room. The reorder SRAMs' pin channels are entered from their ends
# on Metal3, so the top keeps more of Metal2 and Metal3 than the channel.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Diodes at the partition's edge before any routing
add_edge_diodes [partition_output_nets]

global_route -congestion_report_file [report_file eco_congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing eco
save_stage eco
