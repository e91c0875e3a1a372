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
report_checks -path_delay min -group_path_count 5000 -format end -slack_max 0.05 \
  > [report_file eco_shift_start_hold_ends.rpt]

# Output ports keep the functional ECO's repair. Their paths are the same
# in shift, where the test clock takes the functional trees' place, and
# sign-off judges them one corner at a time. In this session, with both
# corners loaded, the port budgets count from one reference for both
# corners, and the fast corner reads the ports up to 0.15 ns worse
# than sign-off does (-0.072 against +0.083 ns at dfi3_cs_n_p1 in run
# top-route-10), a miss that sign-off does not see. This line holds
# only in this session; the shift constraints are unchanged.
set_false_path -hold -to [all_outputs]

# In shift the test clock drives all three register trees, so a register
# of one functional clock that feeds the first stage of another clock's
# synchronizer becomes a hold path. The trees differ locally by up to
# 0.76 ns, which the functional repair cannot see (-0.344 ns at
# u_ring_node.u_req_sync in run top-route-10). The margin is the
# functional ECO's: with 0.12 ns, as first tried, the repair also took on
# 1,800 scan paths that sign-off passes by 0.10 ns or more, and added
# 11,800 buffers, which broke the hold-buffer budget.
set block [ord::get_db_block]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules $platform_dir/rcx_patterns.rules
remove_fillers
set cells_bare [llength [$block getInsts]]
repair_routed 0 0.05 $rules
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
