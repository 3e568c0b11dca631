name,figure,value
wfs,bench_element_msps,37.504
wfs,bench_latency_spread_cycles,0
wfs,bench_load_end_ns,70113
wfs,bench_load_start_ns,5799.4
wfs,bench_strobe_latency_cycles,21
wfs,cell_area_um2,1.07921e+06
wfs,core_area_um2,5.3956e+06
wfs,die_area_um2,5.46123e+06
wfs,excepted_endpoints,2859
wfs,exceptions,10
wfs,hold_slack_ns,0.098371
wfs,max_delays_ns,6.666
wfs,period_ns,6.666
wfs,power_mw,193.886
wfs,setup_slack_ns,0.333231
wfs,synth_cells,33921
wfs,timed_endpoints,62110
wfs,wire_length_um,3.64774e+06
wfs_tile,bench_element_msps,37.504
wfs_tile,bench_latency_spread_cycles,0
wfs_tile,bench_load_end_ns,70113
wfs_tile,bench_load_start_ns,5799.4
wfs_tile,bench_strobe_latency_cycles,21
wfs_tile,cell_area_um2,425787
wfs_tile,core_area_um2,615909
wfs_tile,die_area_um2,629873
wfs_tile,excepted_endpoints,0
wfs_tile,exceptions,1
wfs_tile,hold_slack_ns,0.067445
wfs_tile,period_ns,6.666
wfs_tile,power_mw,35.6311
wfs_tile,setup_slack_ns,0.783854
wfs_tile,synth_cells,20141
wfs_tile,timed_endpoints,18423
wfs_tile,wire_length_um,1.04957e+06
