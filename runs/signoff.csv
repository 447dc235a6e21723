name,figure,value
ldpc_core,bench_frame_interval_cycles,3390
ldpc_core,bench_iteration_cycles,1342
ldpc_core,cell_area_um2,862927
ldpc_core,core_area_um2,2.18011e+06
ldpc_core,die_area_um2,2.21964e+06
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,1
ldpc_core,hold_slack_ns,0.104701
ldpc_core,period_ns,8.474
ldpc_core,power_mw,47.9816
ldpc_core,setup_slack_ns,0.212566
ldpc_core,synth_cells,30262
ldpc_core,timed_endpoints,33194
ldpc_core,wire_length_um,2.44163e+06
ldpc_top,bench_frame_interval_cycles,3390
ldpc_top,bench_iteration_cycles,1342
ldpc_top,cell_area_um2,206005
ldpc_top,core_area_um2,1.14557e+07
ldpc_top,die_area_um2,1.15451e+07
ldpc_top,excepted_endpoints,4551
ldpc_top,exceptions,17
ldpc_top,hold_slack_ns,0.146571
ldpc_top,max_delays_ns,79.31
ldpc_top,period_ns,8.474
ldpc_top,power_mw,202.127
ldpc_top,setup_slack_ns,0.308475
ldpc_top,synth_cells,7513
ldpc_top,timed_endpoints,7371
ldpc_top,wire_length_um,1.25655e+06
