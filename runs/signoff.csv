name,figure,value
pda,bench_demod_cycles,32772
pda,bench_tracker_latency,10
pda,cell_area_um2,714050
pda,core_area_um2,3.44039e+06
pda,die_area_um2,3.49861e+06
pda,excepted_endpoints,7622
pda,exceptions,8
pda,hold_slack_ns,0.124967
pda,max_delays_ns,25
pda,period_ns,11.43
pda,power_mw,24.5044
pda,setup_slack_ns,1.25393
pda,synth_cells,30844
pda,timed_endpoints,34148
pda,wire_length_um,2.43597e+06
pda_100,bench_demod_cycles,32772
pda_100,bench_tracker_latency,10
pda_100,cell_area_um2,718100
pda_100,core_area_um2,3.44039e+06
pda_100,die_area_um2,3.49861e+06
pda_100,excepted_endpoints,7624
pda_100,exceptions,8
pda_100,hold_slack_ns,0.115562
pda_100,max_delays_ns,25
pda_100,period_ns,10
pda_100,power_mw,28.0327
pda_100,setup_slack_ns,0.258608
pda_100,synth_cells,31101
pda_100,timed_endpoints,34156
pda_100,wire_length_um,2.46036e+06
pda_15,bench_demod_cycles,32772
pda_15,bench_tracker_latency,10
pda_15,cell_area_um2,728841
pda_15,core_area_um2,3.44039e+06
pda_15,die_area_um2,3.49861e+06
pda_15,excepted_endpoints,7656
pda_15,exceptions,8
pda_15,hold_slack_ns,0.113082
pda_15,max_delays_ns,25
pda_15,period_ns,11.43
pda_15,power_mw,23.7171
pda_15,setup_slack_ns,0.777945
pda_15,synth_cells,30764
pda_15,timed_endpoints,34284
pda_15,wire_length_um,2.33727e+06
pda_eco1,bench_demod_cycles,32772
pda_eco1,bench_tracker_latency,10
pda_eco1,cell_area_um2,714482
pda_eco1,core_area_um2,3.44039e+06
pda_eco1,die_area_um2,3.49861e+06
pda_eco1,excepted_endpoints,7624
pda_eco1,exceptions,8
pda_eco1,hold_slack_ns,0.125613
pda_eco1,max_delays_ns,25
pda_eco1,period_ns,11.43
pda_eco1,power_mw,24.5087
pda_eco1,setup_slack_ns,1.25393
pda_eco1,synth_cells,30927
pda_eco1,timed_endpoints,34156
pda_eco1,wire_length_um,2.43918e+06
pda_eco2,bench_demod_cycles,32772
pda_eco2,bench_tracker_latency,10
pda_eco2,cell_area_um2,727466
pda_eco2,core_area_um2,3.44039e+06
pda_eco2,die_area_um2,3.49861e+06
pda_eco2,excepted_endpoints,7720
pda_eco2,exceptions,8
pda_eco2,hold_slack_ns,0.119507
pda_eco2,max_delays_ns,25
pda_eco2,period_ns,11.43
pda_eco2,power_mw,24.1482
pda_eco2,setup_slack_ns,1.13936
pda_eco2,synth_cells,30832
pda_eco2,timed_endpoints,34362
pda_eco2,wire_length_um,2.45656e+06
pda_lanes4,bench_demod_cycles,16391
pda_lanes4,bench_tracker_latency,10
pda_lanes4,cell_area_um2,784269
pda_lanes4,core_area_um2,3.58027e+06
pda_lanes4,die_area_um2,3.63976e+06
pda_lanes4,excepted_endpoints,7612
pda_lanes4,exceptions,8
pda_lanes4,hold_slack_ns,0.134618
pda_lanes4,max_delays_ns,25
pda_lanes4,period_ns,11.43
pda_lanes4,power_mw,23.2761
pda_lanes4,setup_slack_ns,0.973222
pda_lanes4,synth_cells,35819
pda_lanes4,timed_endpoints,34964
pda_lanes4,wire_length_um,2.82751e+06
pda_lanes4_15,bench_demod_cycles,16391
pda_lanes4_15,bench_tracker_latency,10
pda_lanes4_15,cell_area_um2,781188
pda_lanes4_15,core_area_um2,3.58027e+06
pda_lanes4_15,die_area_um2,3.63976e+06
pda_lanes4_15,excepted_endpoints,7534
pda_lanes4_15,exceptions,8
pda_lanes4_15,hold_slack_ns,0.114884
pda_lanes4_15,max_delays_ns,25
pda_lanes4_15,period_ns,11.43
pda_lanes4_15,power_mw,23.2352
pda_lanes4_15,setup_slack_ns,1.10825
pda_lanes4_15,synth_cells,35776
pda_lanes4_15,timed_endpoints,34858
pda_lanes4_15,wire_length_um,2.74898e+06
pda_spares,bench_demod_cycles,32772
pda_spares,bench_tracker_latency,10
pda_spares,cell_area_um2,725805
pda_spares,core_area_um2,3.44039e+06
pda_spares,die_area_um2,3.49861e+06
pda_spares,excepted_endpoints,7720
pda_spares,exceptions,8
pda_spares,hold_slack_ns,0.111069
pda_spares,max_delays_ns,25
pda_spares,period_ns,11.43
pda_spares,power_mw,24.0843
pda_spares,setup_slack_ns,1.13901
pda_spares,synth_cells,30927
pda_spares,timed_endpoints,34348
pda_spares,wire_length_um,2.44635e+06
