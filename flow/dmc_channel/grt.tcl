# Channel partition repair on global routes
set start_stage cts
set pnr_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] schedule.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Routing room: Metal2 and Metal3 carry most of the pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Diodes at the partition's edge before any routing
add_edge_diodes [input_port_nets]

global_route -congestion_report_file [report_file grt_congestion.rpt]

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_schedule $schedule [report_file grt_schedule.rpt]
report_stage_timing grt
save_stage grt

# Static drop estimate with the placement's activity defaults, fed on every
# TopMetal1 strap as the top's TopMetal2 grid feeds them
report_power -corner slow > [report_file grt_power.rpt]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
