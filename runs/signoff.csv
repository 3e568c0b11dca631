name,figure,value
wfs,bench_element_msps,37.504
wfs,bench_latency_spread_cycles,0
wfs,bench_load_end_ns,70113
wfs,bench_load_start_ns,5799.4
wfs,bench_strobe_latency_cycles,21
wfs,cell_area_um2,1.06276e+06
wfs,core_area_um2,5.3956e+06
wfs,die_area_um2,5.46123e+06
wfs,excepted_endpoints,2927
wfs,exceptions,10
wfs,hold_slack_ns,0.063577
wfs,max_delays_ns,6.666
wfs,period_ns,6.666
wfs,power_mw,192.985
wfs,setup_slack_ns,0.99265
wfs,synth_cells,34105
wfs,timed_endpoints,62178
wfs,wire_length_um,3.94831e+06
wfs_167mhz,bench_element_msps,41.667
wfs_167mhz,bench_latency_spread_cycles,0
wfs_167mhz,bench_load_end_ns,63576
wfs_167mhz,bench_load_start_ns,5760
wfs_167mhz,bench_strobe_latency_cycles,21
wfs_167mhz,cell_area_um2,1.06276e+06
wfs_167mhz,core_area_um2,5.3956e+06
wfs_167mhz,die_area_um2,5.46123e+06
wfs_167mhz,excepted_endpoints,2927
wfs_167mhz,exceptions,10
wfs_167mhz,hold_slack_ns,0.063577
wfs_167mhz,max_delays_ns,6
wfs_167mhz,period_ns,6
wfs_167mhz,power_mw,212.687
wfs_167mhz,setup_slack_ns,0.32665
wfs_167mhz,synth_cells,34105
wfs_167mhz,timed_endpoints,62178
wfs_167mhz,wire_length_um,3.94831e+06
wfs_tile,bench_element_msps,37.504
wfs_tile,bench_latency_spread_cycles,0
wfs_tile,bench_load_end_ns,70113
wfs_tile,bench_load_start_ns,5799.4
wfs_tile,bench_strobe_latency_cycles,21
wfs_tile,cell_area_um2,426262
wfs_tile,core_area_um2,615909
wfs_tile,die_area_um2,629873
wfs_tile,excepted_endpoints,0
wfs_tile,exceptions,1
wfs_tile,hold_slack_ns,0.070056
wfs_tile,period_ns,6.666
wfs_tile,power_mw,35.455
wfs_tile,setup_slack_ns,0.938626
wfs_tile,synth_cells,20213
wfs_tile,timed_endpoints,18443
wfs_tile,wire_length_um,1.1826e+06
wfs_tile_167mhz,bench_element_msps,41.667
wfs_tile_167mhz,bench_latency_spread_cycles,0
wfs_tile_167mhz,bench_load_end_ns,63576
wfs_tile_167mhz,bench_load_start_ns,5760
wfs_tile_167mhz,bench_strobe_latency_cycles,21
wfs_tile_167mhz,cell_area_um2,426262
wfs_tile_167mhz,core_area_um2,615909
wfs_tile_167mhz,die_area_um2,629873
wfs_tile_167mhz,excepted_endpoints,0
wfs_tile_167mhz,exceptions,1
wfs_tile_167mhz,hold_slack_ns,0.070056
wfs_tile_167mhz,period_ns,6
wfs_tile_167mhz,power_mw,39.0714
wfs_tile_167mhz,setup_slack_ns,0.272626
wfs_tile_167mhz,synth_cells,20213
wfs_tile_167mhz,timed_endpoints,18443
wfs_tile_167mhz,wire_length_um,1.1826e+06
