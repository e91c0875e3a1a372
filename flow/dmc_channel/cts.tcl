# Channel partition clock tree, first version: one balanced tree per clock,
# leaves within the fanout limit of 8, then repair on propagated clocks
set start_stage place
source [file join [file dirname [info script]] setup.tcl]

clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Hold into the SRAMs needs a margin of 0.1 ns
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_clock_latency > [report_file cts_latency.rpt]
report_stage_timing cts
save_stage cts
