name,figure,value
dmc_channel,bench_channel_mbps,1093
dmc_channel,bench_crit_read_cycles,4
dmc_channel,bench_page_hit_pct,99.8
dmc_channel,cell_area_um2,717152
dmc_channel,core_area_um2,1.68966e+06
dmc_channel,die_area_um2,1.74628e+06
dmc_channel,excepted_endpoints,5204
dmc_channel,exceptions,13
dmc_channel,hold_slack_ns,0.070317
dmc_channel,max_delays_ns,32.1428
dmc_channel,period_ns,7.1428
dmc_channel,power_mw,30.5233
dmc_channel,setup_slack_ns,0.935262
dmc_channel,synth_cells,26163
dmc_channel,timed_endpoints,35120
dmc_channel,wire_length_um,2.06193e+06
