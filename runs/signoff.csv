name,figure,value
srf_slice,bench_drs_lines_per_cycle,1
srf_slice,bench_hit_latency_cycles,10
srf_slice,bench_m2s_requests_per_cycle,1
srf_slice,bench_return_lines_per_cycle,0.808
srf_slice,bench_slice_fill_hit_cycles,4
srf_slice,cell_area_um2,4050.75
srf_slice,core_area_um2,10253.9
srf_slice,die_area_um2,10704.2
srf_slice,excepted_endpoints,0
srf_slice,exceptions,2
srf_slice,hold_slack_ns,0.00594
srf_slice,period_ns,1.25
srf_slice,power_mw,15.0277
srf_slice,setup_slack_ns,0.062725
srf_slice,synth_cells,20446
srf_slice,timed_endpoints,26098
srf_slice,wire_length_um,213855
srf_top,bench_drs_lines_per_cycle,1
srf_top,bench_hit_latency_cycles,10
srf_top,bench_m2s_requests_per_cycle,1
srf_top,bench_return_lines_per_cycle,0.808
srf_top,bench_slice_fill_hit_cycles,4
srf_top,cell_area_um2,8018.3
srf_top,core_area_um2,149600
srf_top,die_area_um2,151419
srf_top,excepted_endpoints,0
srf_top,exceptions,2
srf_top,hold_slack_ns,0.005207
srf_top,period_ns,1.25
srf_top,power_mw,131.157
srf_top,setup_slack_ns,0.077501
srf_top,synth_cells,31943
srf_top,timed_endpoints,62332
srf_top,wire_length_um,1.63125e+06
