name,figure,value
dsib,bench_frame_cycles,38806
dsib,bench_line_latency,6
dsib,cell_area_um2,856538
dsib,core_area_um2,1.21073e+07
dsib,die_area_um2,1.27069e+07
dsib,excepted_endpoints,8
dsib,exceptions,7
dsib,hold_slack_ns,0.013434
dsib,max_delays_ns,2
dsib,period_ns,10
dsib,power_mw,17.9645
dsib,setup_slack_ns,0.364415
dsib,synth_cells,28191
dsib,timed_endpoints,72803
dsib,wire_length_um,3.83759e+06
dsib_compact,bench_first_frame_cycles,38796
dsib_compact,bench_frame_cycles,38806
dsib_compact,bench_line_latency,6
dsib_compact,bench_mbist_cycles,40992
dsib_compact,cell_area_um2,958841
dsib_compact,core_area_um2,8.22196e+06
dsib_compact,die_area_um2,8.74224e+06
dsib_compact,excepted_endpoints,8
dsib_compact,exceptions,7
dsib_compact,hold_slack_ns,0.044115
dsib_compact,max_delays_ns,2
dsib_compact,period_ns,10
dsib_compact,power_mw,18.8128
dsib_compact,setup_slack_ns,0.324281
dsib_compact,synth_cells,33526
dsib_compact,timed_endpoints,80801
dsib_compact,wire_length_um,4.05942e+06
dsib_eco,bench_frame_cycles,38806
dsib_eco,bench_line_latency,6
dsib_eco,cell_area_um2,860129
dsib_eco,core_area_um2,1.21073e+07
dsib_eco,die_area_um2,1.27069e+07
dsib_eco,eco_cells,361
dsib_eco,excepted_endpoints,8
dsib_eco,exceptions,7
dsib_eco,hold_slack_ns,0.018226
dsib_eco,max_delays_ns,2
dsib_eco,period_ns,10
dsib_eco,power_mw,18.1081
dsib_eco,setup_slack_ns,0.364509
dsib_eco,synth_cells,28384
dsib_eco,timed_endpoints,73011
dsib_eco,wire_length_um,3.89558e+06
dsib_metal,bench_frame_cycles,38806
dsib_metal,bench_line_latency,6
dsib_metal,cell_area_um2,857077
dsib_metal,core_area_um2,1.21073e+07
dsib_metal,die_area_um2,1.27069e+07
dsib_metal,excepted_endpoints,8
dsib_metal,exceptions,7
dsib_metal,hold_slack_ns,0.048267
dsib_metal,max_delays_ns,30
dsib_metal,metal_cells,0
dsib_metal,period_ns,10
dsib_metal,power_mw,18.337
dsib_metal,setup_slack_ns,0.143552
dsib_metal,synth_cells,28424
dsib_metal,timed_endpoints,73011
dsib_metal,wire_length_um,3.91302e+06
