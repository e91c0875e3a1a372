# Top global routing and repair on global routes
set start_stage cts
set pnr_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Routing room. The logic is sparse but for the SRAM column, where only
# Metal5 crosses the SRAMs along x and only TopMetal1 along y, so these two
# keep all but a little of their tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0

# Diodes beside the gates that the channels drive, before any routing. The
# DFI port buffers stand a few microns below their channel pins and their
# nets are held as drawn, so they get none.
set edge_nets {}
foreach net [partition_output_nets] {
  if {![$net isDoNotTouch]} {
    lappend edge_nets $net
  }
}
add_edge_diodes $edge_nets

global_route -congestion_report_file [report_file grt_congestion.rpt]

# Slew and load are held with a margin: sign-off's extraction reads the
# long runs into the SRAM pins up to 10% slower than these estimates
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing grt
save_stage grt
