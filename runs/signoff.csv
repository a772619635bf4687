name,figure,value
dsib,bench_frame_cycles,38806
dsib,bench_line_latency,6
dsib,cell_area_um2,873909
dsib,core_area_um2,1.21073e+07
dsib,die_area_um2,1.27069e+07
dsib,excepted_endpoints,14
dsib,exceptions,6
dsib,hold_slack_ns,0.036469
dsib,max_delays_ns,33.333
dsib,period_ns,11.111
dsib,power_mw,21.8506
dsib,setup_slack_ns,1.2049
dsib,synth_cells,32045
dsib,timed_endpoints,45324
dsib,wire_length_um,3.92301e+06
dsib_eco,bench_frame_cycles,38806
dsib_eco,bench_line_latency,6
dsib_eco,cell_area_um2,875530
dsib_eco,core_area_um2,1.21073e+07
dsib_eco,die_area_um2,1.27069e+07
dsib_eco,eco_cells,297
dsib_eco,excepted_endpoints,14
dsib_eco,exceptions,6
dsib_eco,hold_slack_ns,0.036691
dsib_eco,max_delays_ns,33.333
dsib_eco,period_ns,11.111
dsib_eco,power_mw,21.8865
dsib_eco,setup_slack_ns,0.924161
dsib_eco,synth_cells,32133
dsib_eco,timed_endpoints,45354
dsib_eco,wire_length_um,3.95885e+06
