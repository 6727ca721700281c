name,figure,value
cru,bench_frame_drain_ns,51511.8
cru,bench_hits_per_cycle,4
cru,cell_area_um2,568889
cru,core_area_um2,7.74835e+06
cru,die_area_um2,7.78378e+06
cru,excepted_endpoints,2500
cru,exceptions,10
cru,hold_slack_ns,0.029575
cru,max_delays_ns,72.75
cru,period_ns,8.5
cru,power_mw,99.5215
cru,setup_slack_ns,1.90869
cru,synth_cells,14918
cru,timed_endpoints,28773
cru,wire_length_um,1.83179e+06
cru_partition,bench_frame_drain_ns,51511.8
cru_partition,bench_hits_per_cycle,4
cru_partition,cell_area_um2,377651
cru_partition,core_area_um2,1.61219e+06
cru_partition,die_area_um2,1.62593e+06
cru_partition,excepted_endpoints,0
cru_partition,exceptions,4
cru_partition,hold_slack_ns,0.073807
cru_partition,period_ns,8.5
cru_partition,power_mw,21.568
cru_partition,setup_slack_ns,0.495983
cru_partition,synth_cells,14754
cru_partition,timed_endpoints,16048
cru_partition,wire_length_um,1.44418e+06
