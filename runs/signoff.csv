name,figure,value
mrg_slice,bench_chain_wait_cycles,647
mrg_slice,bench_lanes,8
mrg_slice,bench_wait_cycles,594
mrg_slice,bench_workload_end_ns,15824
mrg_slice,bench_workload_start_ns,1715
mrg_slice,bench_write_interval_cycles,198
mrg_slice,cell_area_um2,8320.54
mrg_slice,core_area_um2,26638.7
mrg_slice,die_area_um2,28068.2
mrg_slice,excepted_endpoints,0
mrg_slice,exceptions,7
mrg_slice,hold_slack_ns,0.018761
mrg_slice,period_ns,1
mrg_slice,power_mw,35.8292
mrg_slice,setup_slack_ns,0.034111
mrg_slice,synth_cells,50145
mrg_slice,timed_endpoints,75935
mrg_slice,wire_length_um,646847
mrg_slice,write_interval_x_lanes,1584
mrg_slice_x16,bench_chain_wait_cycles,440
mrg_slice_x16,bench_lanes,16
mrg_slice_x16,bench_wait_cycles,398
mrg_slice_x16,bench_workload_end_ns,14409
mrg_slice_x16,bench_workload_start_ns,1302
mrg_slice_x16,bench_write_interval_cycles,99.4
mrg_slice_x16,cell_area_um2,8921.22
mrg_slice_x16,core_area_um2,27876
mrg_slice_x16,die_area_um2,29337.3
mrg_slice_x16,excepted_endpoints,0
mrg_slice_x16,exceptions,7
mrg_slice_x16,hold_slack_ns,0.027694
mrg_slice_x16,period_ns,1
mrg_slice_x16,power_mw,40.2117
mrg_slice_x16,setup_slack_ns,0.026314
mrg_slice_x16,synth_cells,52166
mrg_slice_x16,timed_endpoints,76007
mrg_slice_x16,wire_length_um,657318
mrg_slice_x16,write_interval_x_lanes,1590.4
mrg_top,bench_chain_wait_cycles,647
mrg_top,bench_lanes,8
mrg_top,bench_wait_cycles,594
mrg_top,bench_workload_end_ns,15824
mrg_top,bench_workload_start_ns,1715
mrg_top,bench_write_interval_cycles,198
mrg_top,cell_area_um2,4722
mrg_top,core_area_um2,296466
mrg_top,die_area_um2,296466
mrg_top,excepted_endpoints,1058
mrg_top,exceptions,19
mrg_top,hold_slack_ns,0.009792
mrg_top,max_delays_ns,1
mrg_top,period_ns,1
mrg_top,power_mw,296.578
mrg_top,setup_slack_ns,0.082196
mrg_top,synth_cells,17600
mrg_top,timed_endpoints,84339
mrg_top,wire_length_um,1.03697e+06
mrg_top,write_interval_x_lanes,1584
mrg_top-eco,bench_chain_wait_cycles,647
mrg_top-eco,bench_lanes,8
mrg_top-eco,bench_wait_cycles,594
mrg_top-eco,bench_workload_end_ns,7553
mrg_top-eco,bench_workload_start_ns,1715
mrg_top-eco,bench_write_interval_cycles,191
mrg_top-eco,cell_area_um2,4676.84
mrg_top-eco,core_area_um2,296466
mrg_top-eco,die_area_um2,296466
mrg_top-eco,excepted_endpoints,1058
mrg_top-eco,exceptions,20
mrg_top-eco,hold_slack_ns,0.011147
mrg_top-eco,max_delays_ns,1
mrg_top-eco,period_ns,1
mrg_top-eco,power_mw,294.046
mrg_top-eco,setup_slack_ns,0.101688
mrg_top-eco,synth_cells,17595
mrg_top-eco,timed_endpoints,79460
mrg_top-eco,wire_length_um,993549
mrg_top-eco,write_interval_x_lanes,1528
mrg_top_x16,bench_chain_wait_cycles,440
mrg_top_x16,bench_lanes,16
mrg_top_x16,bench_wait_cycles,398
mrg_top_x16,bench_workload_end_ns,14409
mrg_top_x16,bench_workload_start_ns,1302
mrg_top_x16,bench_write_interval_cycles,99.4
mrg_top_x16,cell_area_um2,4915.11
mrg_top_x16,core_area_um2,309340
mrg_top_x16,die_area_um2,309340
mrg_top_x16,excepted_endpoints,1058
mrg_top_x16,exceptions,19
mrg_top_x16,hold_slack_ns,0.018095
mrg_top_x16,max_delays_ns,1
mrg_top_x16,period_ns,1
mrg_top_x16,power_mw,332.605
mrg_top_x16,setup_slack_ns,0.068523
mrg_top_x16,synth_cells,17596
mrg_top_x16,timed_endpoints,84339
mrg_top_x16,wire_length_um,1.07694e+06
mrg_top_x16,write_interval_x_lanes,1590.4
