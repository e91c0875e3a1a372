# Top setup repair in func after the hold repair of scan shift. The shift
# session times the crossings between the functional clocks as paths of one
# test clock and buffers their hold, and some of those buffers land on the
# shared ends of functional paths, which its constraints do not time: in
# run top-route-15 three of them took u_dispatch.g_channel[2].beat[33] to
# -0.514 ns at slow in sign-off.
set start_stage eco
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing eco_setup_start

set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules $platform_dir/rcx_patterns.rules
remove_fillers
set cells_bare [llength [$block getInsts]]

# Sign-off's extraction reads the long scan_in wires to the far channels
# about 0.4 ns slower than this session's: in run top-route-18 the flow saw
# +0.286 ns and sign-off -0.108 ns from scan_in[14] to u_ch2, so the margin
# here covers that difference.
repair_routed 0.5 0.05 $rules
puts "eco setup: [expr {[llength [$block getInsts]] - $cells_bare}] cells added"
filler_placement $filler_cells
global_connect
check_antennas -report_file [report_file eco_setup_antenna.rpt]
detailed_route -check_only -output_drc [report_file eco_setup_drc.rpt]

# Extraction drops the router's patches, so the stage is saved first
save_stage eco
extract_parasitics -ext_model_file $rules
write_spef [stage_path eco spef]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing eco_setup
