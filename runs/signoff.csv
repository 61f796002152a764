name,figure,value
jialing_hoc,bench_cycles,50606
jialing_hoc,bench_latency_cycles,13
jialing_hoc,bench_pixels_per_kcycle,1000
jialing_hoc,cell_area_um2,11563.9
jialing_hoc,cell_power_mw,26.5408
jialing_hoc,core_area_um2,38368.7
jialing_hoc,die_area_um2,39231.9
jialing_hoc,excepted_endpoints,322
jialing_hoc,exceptions,17
jialing_hoc,hold_slack_ns,0.011767
jialing_hoc,max_delays_ns,13.389
jialing_hoc,period_ns,0.889
jialing_hoc,power_mw,43.6039
jialing_hoc,setup_slack_ns,0.009494
jialing_hoc,synth_cells,75601
jialing_hoc,timed_endpoints,58166
jialing_hoc,wire_length_um,572195
jialing_hoc_eco,bench_cycles,50606
jialing_hoc_eco,bench_latency_cycles,13
jialing_hoc_eco,bench_pixels_per_kcycle,1000
jialing_hoc_eco,cell_area_um2,11683.1
jialing_hoc_eco,core_area_um2,38368.7
jialing_hoc_eco,die_area_um2,39231.9
jialing_hoc_eco,excepted_endpoints,322
jialing_hoc_eco,exceptions,17
jialing_hoc_eco,hold_slack_ns,0.01077
jialing_hoc_eco,max_delays_ns,13.389
jialing_hoc_eco,period_ns,0.889
jialing_hoc_eco,power_mw,60.7307
jialing_hoc_eco,setup_slack_ns,0.012687
jialing_hoc_eco,synth_cells,75826
jialing_hoc_eco,timed_endpoints,59273
jialing_hoc_eco,wire_length_um,574434
