name,figure,value
dpi_slice,bench_latency_cycles,11
dpi_slice,bench_mbist_cycles,18045
dpi_slice,bench_window_cycles,8
dpi_slice,cell_area_um2,2693.32
dpi_slice,core_area_um2,56387.9
dpi_slice,die_area_um2,56912.8
dpi_slice,excepted_endpoints,0
dpi_slice,exceptions,10
dpi_slice,hold_slack_ns,0.007491
dpi_slice,period_ns,0.941
dpi_slice,power_mw,112.268
dpi_slice,setup_slack_ns,0.123494
dpi_slice,synth_cells,14317
dpi_slice,timed_endpoints,44508
dpi_slice,wire_length_um,452137
dpi_top,bench_latency_cycles,11
dpi_top,bench_mbist_cycles,18045
dpi_top,bench_window_cycles,8
dpi_top,cell_area_um2,1664.39
dpi_top,core_area_um2,264044
dpi_top,die_area_um2,265174
dpi_top,excepted_endpoints,8092
dpi_top,exceptions,35
dpi_top,hold_slack_ns,0.008633
dpi_top,max_delays_ns,12.817
dpi_top,period_ns,0.941
dpi_top,power_mw,473.995
dpi_top,setup_slack_ns,0.1207
dpi_top,synth_cells,7553
dpi_top,timed_endpoints,21394
dpi_top,wire_length_um,251648
dpi_top_eco,bench_latency_cycles,11
dpi_top_eco,bench_mbist_cycles,18045
dpi_top_eco,bench_window_cycles,8
dpi_top_eco,cell_area_um2,1637.55
dpi_top_eco,core_area_um2,264044
dpi_top_eco,die_area_um2,265174
dpi_top_eco,excepted_endpoints,8108
dpi_top_eco,exceptions,35
dpi_top_eco,hold_slack_ns,0.008082
dpi_top_eco,max_delays_ns,12.817
dpi_top_eco,period_ns,0.941
dpi_top_eco,power_mw,473.973
dpi_top_eco,setup_slack_ns,0.115944
dpi_top_eco,synth_cells,7725
dpi_top_eco,timed_endpoints,21381
dpi_top_eco,wire_length_um,251977
