name,figure,value
jialing_hoc,bench_cycles,50606
jialing_hoc,bench_latency_cycles,13
jialing_hoc,bench_pixels_per_kcycle,1000
jialing_hoc,cell_area_um2,11683.1
jialing_hoc,core_area_um2,38368.7
jialing_hoc,die_area_um2,39231.9
jialing_hoc,excepted_endpoints,322
jialing_hoc,exceptions,17
jialing_hoc,hold_slack_ns,0.010771
jialing_hoc,max_delays_ns,13.389
jialing_hoc,period_ns,0.889
jialing_hoc,power_mw,60.7305
jialing_hoc,setup_slack_ns,0.012687
jialing_hoc,synth_cells,75596
jialing_hoc,timed_endpoints,59271
jialing_hoc,wire_length_um,574152
