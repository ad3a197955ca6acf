name,figure,value
ntw_slice,cell_area_um2,6327.65
ntw_slice,core_area_um2,17142.6
ntw_slice,die_area_um2,17142.6
ntw_slice,excepted_endpoints,4
ntw_slice,exceptions,8
ntw_slice,hold_slack_ns,0.007002
ntw_slice,max_delays_ns,0.4717
ntw_slice,period_ns,0.9434
ntw_slice,power_mw,56.9232
ntw_slice,setup_slack_ns,0.012379
ntw_slice,synth_cells,27994
ntw_slice,timed_endpoints,35624
ntw_slice,wire_length_um,348294
