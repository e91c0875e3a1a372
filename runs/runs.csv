run,level,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,record
channel-place-1,dmc_channel,place (eco global route failed),0.469,0.000,-0.626,67% of die over capacity,not run,827907,channel_scan_order.rst
channel-place-2,dmc_channel,eco,0.837,0.000,0.141,24,not run,844454,channel_scan_order.rst
channel-place-3,dmc_channel,eco,0.897,0.000,0.116,16,not run,843007,none
channel-place-4,dmc_channel,eco,0.806,0.000,0.146,32,not run,843371,channel_floorplan.rst
top-place-1,trowel_dmc,place,-0.389,-0.943,-0.467,not routed,not run,not recorded,top_scan_out.rst
top-place-2,trowel_dmc,place,0.896,0.000,-0.527,not routed,not run,not recorded,top_scan_out.rst
top-place-3,trowel_dmc,place,1.172,0.000,-0.646,not routed,not run,1404184,top_scan_out.rst
top-place-4,trowel_dmc,place,0.902,0.000,-0.660,not routed,not run,1375517,none
top-place-5,trowel_dmc,place,0.692,0.000,-0.602,not routed,not run,1373827,channel_floorplan.rst
top-eco-1,trowel_dmc,cts (eco global route failed),-5.168,-44141.376,-2.626,5% of die over capacity,not run,not recorded,top_rob_routing.rst
top-eco-2,trowel_dmc,cts (eco global route failed),-5.067,-45818.663,-2.870,1% of die over capacity,not run,not recorded,top_rob_routing.rst
top-eco-3,trowel_dmc,cts (eco global route failed),-4.958,-45046.611,-2.780,1% of die over capacity,not run,not recorded,top_rob_routing.rst
top-eco-4,trowel_dmc,cts (eco global route failed),-4.958,-45046.611,-2.780,1% of die over capacity,not run,not recorded,top_rob_routing.rst
channel-synth-cq8,dmc_channel,synth (CQ_DEPTH 8),-0.635,-4.582,not run,not placed,not run,779122,sizing.rst
channel-synth-cq16,dmc_channel,synth (CQ_DEPTH 16),-0.340,-4.638,not run,not placed,not run,903239,sizing.rst
channel-synth-cq24,dmc_channel,synth (CQ_DEPTH 24),-0.240,-0.364,not run,not placed,not run,1065886,sizing.rst
top-synth-sizing,trowel_dmc,synth,0.354,0.000,not run,not placed,not run,1789007,sizing.rst
channel-place-5,dmc_channel,place (CQ_DEPTH 8),0.794,0.000,-0.500,not routed,not run,923235,sizing.rst
top-place-6,trowel_dmc,place (channel at CQ_DEPTH 8),0.782,0.000,-0.614,not routed,not run,1371853,sizing.rst
channel-cts-1,dmc_channel,cts,0.925,0.000,0.100,not routed,not run,960083,channel_route.rst
channel-route-1,dmc_channel,final (sign-off run),1.121,0.000,-0.673,0,0,967725,channel_route.rst
channel-cts-2,dmc_channel,cts,0.935,0.000,0.100,not routed,not run,958891,channel_route.rst
channel-route-2,dmc_channel,final (sign-off run),1.036,0.000,0.047,0,0,965292,channel_route.rst
top-route-1,trowel_dmc,place (global route probe),not recorded,not recorded,not recorded,3768,not run,not recorded,top_route.rst
top-route-2,trowel_dmc,place (global route probe),not recorded,not recorded,not recorded,458,not run,not recorded,top_route.rst
top-route-3,trowel_dmc,place (global route probe),0.717,0.000,-0.467,74,not run,not recorded,top_route.rst
top-route-4,trowel_dmc,place (global route probe),0.772,0.000,-0.673,129,not run,not recorded,top_route.rst
top-route-5,trowel_dmc,place (global route probe),0.428,0.000,-0.442,7,not run,not recorded,top_route.rst
top-route-6,trowel_dmc,place (global route probe),0.894,0.000,-0.405,16,not run,not recorded,top_route.rst
top-cts-1,trowel_dmc,cts,0.390,0.000,-0.085,not routed,not run,not recorded,top_route.rst
top-route-7,trowel_dmc,grt,0.390,0.000,-0.282,0,not run,not recorded,top_route.rst
top-route-8,trowel_dmc,final (sign-off slack and electrical),0.601,0.000,-0.236,0,0,1535104,top_route.rst
channel-route-3,dmc_channel,final (whole sign-off run: PASS),0.935,0.000,0.070,0,0,967206,channel_route.rst
top-route-10,trowel_dmc,final (sign-off slack and electrical),0.332,0.000,0.083,0,not run,not recorded,top_route.rst
top-route-11,trowel_dmc,final (whole sign-off run: PASS),0.335,0.000,0.070,0,0,1562500,top_route.rst
channel-grid-1,dmc_channel,grt (Metal5 straps over the rails: global route overflow),not run,not run,not run,GRT-0116 with every layer closed along the straps,not run,not recorded,closure.rst
channel-grid-2,dmc_channel,final (Metal5 straps across the SRAMs: 14 SRAM supply shapes without a via),0.888,0.000,0.074,0,0,not recorded,closure.rst
top-clock-1,trowel_dmc,final (flow figures; flat window 0.41 of 0.45 ns at slow),0.880,0.000,-0.033,0,not run,not recorded,closure.rst
channel-route-4,dmc_channel,final (whole sign-off run from a clean checkout: PASS),0.271,0.000,0.105,0,0,721536,closure.rst
top-route-12,trowel_dmc,final (whole sign-off run from a clean checkout: FAIL on exceptions only),0.629,0.000,0.054,0,0,1544399,closure.rst
channel-release-1,dmc_channel,final (release run of the channel-route-4 layout from a clean checkout of 7975987: PASS),0.271,0.000,0.105,0,0,721536,release.rst
top-release-1,trowel_dmc,final (release run of the top-route-12 layout from a clean checkout of 7975987: PASS),0.629,0.000,0.054,0,0,1544399,release.rst
channel-route-4b,dmc_channel,final (plain whole sign-off run of the same layout from a clean checkout of 2493a3e: PASS with the kit's extra DRC rules),0.271,0.000,0.105,0,0,721536,release.rst
top-route-12b,trowel_dmc,final (plain whole sign-off run of the same layout from a clean checkout of 2493a3e: PASS with the kit's extra DRC rules),0.629,0.000,0.054,0,0,1544399,release.rst
channel-route-5,dmc_channel,final (kit's via resistance in the flow; clean make signoff of 381bc9e with --record: PASS),0.374,0.000,0.108,0,0,732060,via_resistance.rst
top-route-13,trowel_dmc,final (kit's via resistance in the flow and the channel's views; clean make signoff of 381bc9e with --record: PASS),0.747,0.000,0.093,0,0,1578546,via_resistance.rst
channel-release-2,dmc_channel,final (release run of the channel-route-5 layout from a clean checkout of 775f45a: PASS),0.374,0.000,0.108,0,0,732060,release.rst
top-release-2,trowel_dmc,final (release run of the top-route-13 layout from a clean checkout of 775f45a: PASS),0.747,0.000,0.093,0,0,1578546,release.rst
channel-kitlib-1,dmc_channel,final (channel-route-5 layout timed on the kit's cell Liberty 0.1.4: timing PASS),0.228,0.000,0.098,0,not run,732060,kit_liberty.rst
top-kitlib-1,trowel_dmc,final (top-route-13 layout timed on the kit's cell Liberty 0.1.4: timing PASS),0.609,0.000,0.060,0,not run,1578546,kit_liberty.rst
top-corner-views-1,trowel_dmc,final (top-route-13 timed with the released channel's views extracted at each corner's RC: slack PASS),0.609,0.000,0.060,0,not run,1578546,eco1.rst
channel-eco1-1,dmc_channel,eco1 final (functional ECO on channel-route-5; clean make signoff of cfac882 with --record: PASS),0.108,0.000,0.103,0,0,739544,eco1.rst
top-eco1-1,trowel_dmc,final (top-route-13 with the ECO's channel; clean make signoff of cfac882 with --record: PASS),0.609,0.000,0.080,0,0,1578546,eco1.rst
channel-release-3,dmc_channel,eco1 final (release run of the channel-eco1-1 layout at c788d1a: PASS),0.108,0.000,0.103,0,0,739544,release.rst
top-release-3,trowel_dmc,final (release run of the top-eco1-1 layout at c788d1a: PASS),0.609,0.000,0.080,0,0,1578546,release.rst
channel-eco1-2,dmc_channel,eco1 final (ECO with useful skew; clean make signoff of 8f900d3 with --record: PASS; its clock check failed the command register's schedule),0.230,0.000,0.101,0,0,740038,eco1.rst
top-eco1-2,trowel_dmc,final (top-route-13 with the channel of channel-eco1-2; clean make signoff of 8f900d3 with --record: PASS),0.609,0.000,0.080,0,0,1578546,eco1.rst
channel-eco1-3,dmc_channel,eco1 final (useful skew with scheduled sinks held to plan at a8277a7; --only slack power routing placement size with --record),0.220,0.000,0.101,0,not run,740030,eco1.rst
channel-release-4,dmc_channel,eco1 final (release run of the channel-eco1-3 layout at b8a5418: PASS),0.220,0.000,0.101,0,0,740030,release.rst
top-release-4,trowel_dmc,final (release run of the top-eco1-2 layout with the channel of channel-eco1-3 at b8a5418: PASS; the first try stopped in lvs),0.609,0.000,0.080,0,0,1578546,release.rst
channel-eco1-4,dmc_channel,eco1 final (the ECO's hold buffers taken out ahead of a register still short at 0be96f6; make signoff with --record in the working build: PASS),0.230,0.000,0.101,0,0,740023,eco1.rst
top-eco1-3,trowel_dmc,final (top-route-13 with the channel of channel-eco1-4; make signoff with --record in the working build: PASS),0.609,0.000,0.080,0,0,1578546,eco1.rst
channel-release-5,dmc_channel,eco1 final (release run of the channel-eco1-4 layout at 0173a59 in a clean clone: PASS),0.230,0.000,0.101,0,0,740023,release.rst
top-release-5,trowel_dmc,final (release run of the top-eco1-3 layout with the channel of channel-release-5 at 0173a59 in a clean clone: PASS),0.609,0.000,0.080,0,0,1578546,release.rst
channel-route-6,dmc_channel,final (the RTL with ECO 1 and the reset and suspension repairs at 2e86e2c; make signoff --record with the bench before its new cases: PASS; the project's clock check failed on the command register group),0.574,0.000,0.097,0,0,734981,reset_repair.rst
top-route-14,trowel_dmc,final (top on channel-route-6; make signoff --record stopped during the kit's extra DRC rules after 27 checks passed; slack by signoff --only slack),0.103,0.000,0.053,0,not run,1591780,reset_repair.rst
channel-route-7,dmc_channel,final (each leaf's delay cell of the command register sized on its own at 2460363; make signoff --record: PASS),0.122,0.000,0.093,0,0,734863,reset_repair.rst
top-route-15,trowel_dmc,final (top on channel-route-7; make signoff --record stopped after slack failed: func setup -0.514 ns at slow from the shift session's hold buffers),-0.514,-2.251,not recorded,0,not run,not run,reset_repair.rst
top-route-16,trowel_dmc,final (func setup repaired again after the shift session at ef7d8a4; signoff run --record: PASS),0.081,0.000,0.057,0,0,1613597,reset_repair.rst
channel-route-8,dmc_channel,final (the pick of bf8bc3a laid out by the flow; signoff run --record at 079e09b: PASS; replaced once the rule covered urgent reads),0.379,0.000,0.089,0,0,734055,suspension_read.rst
top-route-17,trowel_dmc,final (top on channel-route-8; signoff --only slack: PASS; the whole run was stopped after 10 checks passed when the RTL changed again),0.380,0.000,0.091,0,not run,not recorded,suspension_read.rst
channel-route-9,dmc_channel,final (the pick of a3e594d; the flow's final view failed setup on a ring_clk crossing that the shift pass had buffered for hold; not signed off),-0.317,-1.817,0.081,0,not run,not recorded,suspension_read.rst
channel-route-10,dmc_channel,final (the ECO's last pass repairs func setup alone at a margin of 0.1 ns; signoff --only slack electrical: PASS),0.057,0.000,0.097,0,not run,not recorded,suspension_read.rst
channel-route-11,dmc_channel,final (the same pass at a margin of 0.3 ns, the layout of a3e594d; signoff run --record at 9c418d1: PASS),0.285,0.000,0.097,0,0,733840,suspension_read.rst
top-route-18,trowel_dmc,final (top on channel-route-11; signoff run stopped after slack failed: func setup -0.108 ns at slow from scan_in[14] to u_ch2),-0.108,-0.108,not recorded,0,not run,not recorded,suspension_read.rst
top-route-19,trowel_dmc,final (the top's func setup pass after the shift session at a margin of 0.5 ns at 2c2317b; signoff run --record: PASS),0.199,0.000,0.088,0,0,1584222,suspension_read.rst
channel-route-12,dmc_channel,final (the committed flow of 0acf0b1 rebuilt on this machine; schedule reports after each ECO pass; replaced by channel-route-13),not recorded,not recorded,not recorded,not recorded,not run,not recorded,schedule_rounds.rst
top-route-20,trowel_dmc,eco (top on channel-route-12 with the ECO of 0acf0b1; clock measured after each ECO session: reorder SRAM pins 87 and 58 ps early after the clock stage and unchanged after the repairs; replaced),not recorded,not recorded,not recorded,not recorded,not run,not recorded,schedule_rounds.rst
channel-route-13,dmc_channel,final (the ECO of b67ecca sets the schedule's groups again on the routed figures; signoff run --record: PASS),0.055,0.000,0.097,0,0,734123,schedule_rounds.rst
top-route-21,trowel_dmc,final (top on channel-route-13; first version of the schedule rounds: A_CLK 38 ps early and not moved; replaced),not recorded,not recorded,not recorded,not recorded,not run,not recorded,schedule_rounds.rst
top-route-22,trowel_dmc,final (top on channel-route-13; the schedule rounds of 2573e0c; signoff run --record: PASS),0.310,0.000,0.062,0,0,1596353,schedule_rounds.rst
