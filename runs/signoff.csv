name,figure,value
ntw_slice,cell_area_um2,6127.55
ntw_slice,core_area_um2,16509.2
ntw_slice,die_area_um2,16666.5
ntw_slice,excepted_endpoints,4
ntw_slice,exceptions,8
ntw_slice,hold_slack_ns,0.009472
ntw_slice,max_delays_ns,0.4717
ntw_slice,period_ns,0.9434
ntw_slice,power_mw,56.9417
ntw_slice,setup_slack_ns,0.02098
ntw_slice,synth_cells,27994
ntw_slice,timed_endpoints,35624
ntw_slice,wire_length_um,366486
ntw_top,bench_hit_invalidate_cycles,7
ntw_top,bench_ingress_lines_per_kcycle,1000
ntw_top,bench_passthrough_cycles,3
ntw_top,bench_rotate2_lines_per_kcycle,1000
ntw_top,bench_rotate4_lines_per_kcycle,1000
ntw_top,cell_area_um2,7365.48
ntw_top,core_area_um2,196569
ntw_top,die_area_um2,196569
ntw_top,excepted_endpoints,164
ntw_top,exceptions,15
ntw_top,hold_slack_ns,0.007251
ntw_top,max_delays_ns,3.3019
ntw_top,period_ns,0.9434
ntw_top,power_mw,504.809
ntw_top,setup_slack_ns,-0.024158
ntw_top,synth_cells,22334
ntw_top,timed_endpoints,51692
ntw_top,wire_length_um,1.77626e+06
