name,figure,value
pda,bench_demod_cycles,32767
pda,bench_tracker_latency,10
pda,cell_area_um2,705243
pda,core_area_um2,3.44039e+06
pda,die_area_um2,3.49861e+06
pda,excepted_endpoints,7622
pda,exceptions,8
pda,hold_slack_ns,0.117246
pda,max_delays_ns,25
pda,period_ns,11.43
pda,power_mw,24.4917
pda,setup_slack_ns,1.28678
pda,synth_cells,29853
pda,timed_endpoints,34148
pda,wire_length_um,2.16977e+06
