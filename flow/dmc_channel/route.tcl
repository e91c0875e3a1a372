# Channel partition detailed routing, antenna repair and filler cells
set start_stage grt
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] schedule.tcl]
set_propagated_clock [all_clocks]

# Filler cells go in before routing, so the router sees their pins. Decap
# cells are left out because they break Metal1 spacing in the kit's deck.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect

detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1

# Antennas that the router's own cure left
for {set round 0} {$round < 3 && [check_antennas -report_file [report_file route_antenna_$round.rpt]] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
}
check_antennas -report_file [report_file route_antenna.rpt]

# Extraction drops the router's patches, so the stage is saved first
save_stage route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path route spef]

# Both corners are timed on the written SPEF: in this session the
# extraction is not annotated to every corner
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path route spef]
}
report_schedule $schedule [report_file route_schedule.rpt]
report_stage_timing route
