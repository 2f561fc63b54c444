name,figure,value
srf_slice,bench_drs_lines_per_cycle,1
srf_slice,bench_hit_latency_cycles,10
srf_slice,bench_m2s_requests_per_cycle,1
srf_slice,bench_return_lines_per_cycle,0.82
srf_slice,bench_slice_fill_hit_cycles,4
srf_slice,cell_area_um2,4108.29
srf_slice,core_area_um2,10253.9
srf_slice,die_area_um2,10704.2
srf_slice,excepted_endpoints,0
srf_slice,exceptions,2
srf_slice,hold_slack_ns,0.000724
srf_slice,period_ns,1.25
srf_slice,power_mw,15.0326
srf_slice,setup_slack_ns,0.079251
srf_slice,synth_cells,21065
srf_slice,timed_endpoints,26354
srf_slice,wire_length_um,207626
srf_top,bench_drs_lines_per_cycle,1
srf_top,bench_hit_latency_cycles,10
srf_top,bench_m2s_requests_per_cycle,1
srf_top,bench_return_lines_per_cycle,0.82
srf_top,bench_slice_fill_hit_cycles,4
srf_top,cell_area_um2,8123.32
srf_top,core_area_um2,149600
srf_top,die_area_um2,151419
srf_top,excepted_endpoints,0
srf_top,exceptions,2
srf_top,hold_slack_ns,0.005314
srf_top,period_ns,1.25
srf_top,power_mw,131.464
srf_top,setup_slack_ns,0.085586
srf_top,synth_cells,32889
srf_top,timed_endpoints,63100
srf_top,wire_length_um,1.63557e+06
