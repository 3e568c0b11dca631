name,figure,value
wfs,bench_element_msps,37.504
wfs,bench_latency_spread_cycles,0
wfs,bench_load_end_ns,70113
wfs,bench_load_start_ns,5799.4
wfs,bench_strobe_latency_cycles,21
wfs,cell_area_um2,1.07186e+06
wfs,core_area_um2,5.3956e+06
wfs,die_area_um2,5.46123e+06
wfs,excepted_endpoints,2927
wfs,exceptions,10
wfs,hold_slack_ns,0.093628
wfs,max_delays_ns,6.666
wfs,period_ns,6.666
wfs,power_mw,199.122
wfs,setup_slack_ns,0.306374
wfs,synth_cells,33707
wfs,timed_endpoints,62178
wfs,wire_length_um,4.20872e+06
wfs_tile,bench_element_msps,37.504
wfs_tile,bench_latency_spread_cycles,0
wfs_tile,bench_load_end_ns,70113
wfs_tile,bench_load_start_ns,5799.4
wfs_tile,bench_strobe_latency_cycles,21
wfs_tile,cell_area_um2,430136
wfs_tile,core_area_um2,615909
wfs_tile,die_area_um2,629873
wfs_tile,excepted_endpoints,0
wfs_tile,exceptions,1
wfs_tile,hold_slack_ns,0.075266
wfs_tile,period_ns,6.666
wfs_tile,power_mw,36.3285
wfs_tile,setup_slack_ns,0.87704
wfs_tile,synth_cells,20141
wfs_tile,timed_endpoints,18443
wfs_tile,wire_length_um,1.05817e+06
