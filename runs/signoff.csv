name,figure,value
cru,bench_frame_drain_ns,51520.3
cru,bench_hits_per_cycle,4
cru,cell_area_um2,548181
cru,core_area_um2,7.66861e+06
cru,die_area_um2,7.70394e+06
cru,excepted_endpoints,2358
cru,exceptions,10
cru,hold_slack_ns,0.033269
cru,max_delays_ns,72.75
cru,period_ns,8.5
cru,power_mw,95.1499
cru,setup_slack_ns,1.0915
cru,synth_cells,14946
cru,timed_endpoints,28501
cru,wire_length_um,1.78178e+06
cru_partition,bench_frame_drain_ns,51520.3
cru_partition,bench_hits_per_cycle,4
cru_partition,cell_area_um2,374282
cru_partition,core_area_um2,1.593e+06
cru_partition,die_area_um2,1.60665e+06
cru_partition,excepted_endpoints,0
cru_partition,exceptions,4
cru_partition,hold_slack_ns,0.070093
cru_partition,period_ns,8.5
cru_partition,power_mw,20.6863
cru_partition,setup_slack_ns,0.42851
cru_partition,synth_cells,14754
cru_partition,timed_endpoints,15812
cru_partition,wire_length_um,1.33715e+06
