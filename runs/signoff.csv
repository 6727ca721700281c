name,figure,value
cru,bench_frame_drain_ns,51511.8
cru,bench_hits_per_cycle,3.82975
cru,cell_area_um2,573439
cru,core_area_um2,7.74835e+06
cru,die_area_um2,7.78378e+06
cru,excepted_endpoints,2496
cru,exceptions,10
cru,hold_slack_ns,0.005345
cru,max_delays_ns,72.75
cru,period_ns,8.5
cru,power_mw,105.528
cru,setup_slack_ns,2.06393
cru,synth_cells,14976
cru,timed_endpoints,28787
cru,wire_length_um,1.79893e+06
cru_partition,bench_frame_drain_ns,51511.8
cru_partition,bench_hits_per_cycle,3.82975
cru_partition,cell_area_um2,382544
cru_partition,core_area_um2,1.61219e+06
cru_partition,die_area_um2,1.62593e+06
cru_partition,excepted_endpoints,0
cru_partition,exceptions,4
cru_partition,hold_slack_ns,0.064914
cru_partition,period_ns,8.5
cru_partition,power_mw,23.0074
cru_partition,setup_slack_ns,0.258741
cru_partition,synth_cells,14827
cru_partition,timed_endpoints,16114
cru_partition,wire_length_um,1.4424e+06
