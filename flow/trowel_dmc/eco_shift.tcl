# Top hold repair in scan shift mode on the routed database
set start_stage eco
set pnr_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing eco_shift_start

# In shift the test clock drives all three register trees, so a register
# of one functional clock that feeds the first stage of another clock's
# synchronizer becomes a hold path. The trees differ locally by up to
# 0.3 ns, which the functional repair cannot see. Sign-off extracts the
# fast corner with minimum RC, which reads these paths up to 0.09 ns
# worse than the flow's nominal extraction, so the margin is 0.12 ns.
set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules $platform_dir/rcx_patterns.rules
remove_fillers
set cells_bare [llength [$block getInsts]]
repair_routed 0 0.12 $rules
puts "eco shift: [expr {[llength [$block getInsts]] - $cells_bare}] cells added"
filler_placement $filler_cells
global_connect
check_antennas -report_file [report_file eco_shift_antenna.rpt]
detailed_route -check_only -output_drc [report_file eco_shift_drc.rpt]

# Extraction drops the router's patches, so the stage is saved first
save_stage eco
extract_parasitics -ext_model_file $rules
write_spef [stage_path eco spef]
foreach spef_corner $pnr_corners {
  read_spef -corner $spef_corner [stage_path eco spef]
}
report_stage_timing eco_shift
