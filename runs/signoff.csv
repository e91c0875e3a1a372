name,figure,value
dmc_channel,bench_channel_mbps,1093
dmc_channel,bench_crit_read_cycles,4
dmc_channel,bench_crit_read_owed_cycles,184
dmc_channel,bench_crit_read_passed_cycles,3
dmc_channel,bench_page_hit_pct,99.8
dmc_channel,bench_r1_read_wait_cycles,34
dmc_channel,bench_r4_write_wait_cycles,34
dmc_channel,cell_area_um2,734123
dmc_channel,core_area_um2,1.68966e+06
dmc_channel,die_area_um2,1.74628e+06
dmc_channel,excepted_endpoints,5232
dmc_channel,exceptions,13
dmc_channel,hold_slack_ns,0.096888
dmc_channel,max_delays_ns,32.1428
dmc_channel,period_ns,7.1428
dmc_channel,power_mw,30.0802
dmc_channel,setup_slack_ns,0.054798
dmc_channel,synth_cells,26802
dmc_channel,timed_endpoints,35204
dmc_channel,wire_length_um,2.07515e+06
dmc_channel_eco1,bench_channel_mbps,1093
dmc_channel_eco1,bench_crit_read_cycles,4
dmc_channel_eco1,bench_page_hit_pct,99.8
dmc_channel_eco1,bench_r1_read_wait_cycles,34
dmc_channel_eco1,bench_r4_write_wait_cycles,34
dmc_channel_eco1,cell_area_um2,740023
dmc_channel_eco1,core_area_um2,1.68966e+06
dmc_channel_eco1,die_area_um2,1.74628e+06
dmc_channel_eco1,excepted_endpoints,5218
dmc_channel_eco1,exceptions,13
dmc_channel_eco1,hold_slack_ns,0.101427
dmc_channel_eco1,max_delays_ns,32.1428
dmc_channel_eco1,period_ns,7.1428
dmc_channel_eco1,power_mw,30.4917
dmc_channel_eco1,setup_slack_ns,0.230317
dmc_channel_eco1,synth_cells,26581
dmc_channel_eco1,timed_endpoints,35168
dmc_channel_eco1,wire_length_um,2.08762e+06
trowel_dmc,bench_port_read_mbps,1600
trowel_dmc,bench_port_write_mbps,1600
trowel_dmc,bench_top_besteffort_read_ns,1070
trowel_dmc,bench_top_crit_read_ns,340
trowel_dmc,cell_area_um2,1.59635e+06
trowel_dmc,core_area_um2,1.56827e+07
trowel_dmc,die_area_um2,1.60092e+07
trowel_dmc,excepted_endpoints,6822
trowel_dmc,exceptions,17
trowel_dmc,hold_slack_ns,0.062367
trowel_dmc,max_delays_ns,44.1428
trowel_dmc,period_ns,7.1428
trowel_dmc,power_mw,148.977
trowel_dmc,setup_slack_ns,0.309703
trowel_dmc,synth_cells,41426
trowel_dmc,timed_endpoints,73597
trowel_dmc,wire_length_um,7.89301e+06
trowel_dmc_eco1,bench_port_read_mbps,1600
trowel_dmc_eco1,bench_port_write_mbps,1600
trowel_dmc_eco1,bench_top_besteffort_read_ns,1070
trowel_dmc_eco1,bench_top_crit_read_ns,340
trowel_dmc_eco1,cell_area_um2,1.57855e+06
trowel_dmc_eco1,core_area_um2,1.56827e+07
trowel_dmc_eco1,die_area_um2,1.60092e+07
trowel_dmc_eco1,excepted_endpoints,6788
trowel_dmc_eco1,exceptions,17
trowel_dmc_eco1,hold_slack_ns,0.079691
trowel_dmc_eco1,max_delays_ns,44.1428
trowel_dmc_eco1,period_ns,7.1428
trowel_dmc_eco1,power_mw,151.002
trowel_dmc_eco1,setup_slack_ns,0.608838
trowel_dmc_eco1,synth_cells,41326
trowel_dmc_eco1,timed_endpoints,73509
trowel_dmc_eco1,wire_length_um,7.74941e+06
