name,figure,value
mrg_slice,bench_lanes,8
mrg_slice,bench_workload_end_ns,7553
mrg_slice,bench_workload_start_ns,1715
mrg_slice,bench_write_interval_cycles,191
mrg_slice,cell_area_um2,7709.5
mrg_slice,core_area_um2,25765.3
mrg_slice,die_area_um2,27172.5
mrg_slice,excepted_endpoints,0
mrg_slice,exceptions,8
mrg_slice,hold_slack_ns,0.008165
mrg_slice,period_ns,1
mrg_slice,power_mw,34.6976
mrg_slice,setup_slack_ns,0.049314
mrg_slice,synth_cells,46839
mrg_slice,timed_endpoints,65622
mrg_slice,wire_length_um,581803
mrg_slice,write_interval_x_lanes,1528
