name,figure,value
pda,bench_demod_cycles,32767
pda,bench_tracker_latency,10
pda,cell_area_um2,714050
pda,core_area_um2,3.44039e+06
pda,die_area_um2,3.49861e+06
pda,excepted_endpoints,7622
pda,exceptions,8
pda,hold_slack_ns,0.124967
pda,max_delays_ns,25
pda,period_ns,11.43
pda,power_mw,24.9862
pda,setup_slack_ns,1.25393
pda,synth_cells,30844
pda,timed_endpoints,34148
pda,wire_length_um,2.43597e+06
