name,figure,value
dsib,bench_frame_cycles,38806
dsib,bench_line_latency,6
dsib,cell_area_um2,850634
dsib,core_area_um2,1.21073e+07
dsib,die_area_um2,1.27069e+07
dsib,excepted_endpoints,8
dsib,exceptions,7
dsib,hold_slack_ns,0.041725
dsib,max_delays_ns,30
dsib,period_ns,10
dsib,power_mw,13.887
dsib,setup_slack_ns,0.314612
dsib,synth_cells,28203
dsib,timed_endpoints,72803
dsib,wire_length_um,3.84185e+06
dsib_eco,bench_frame_cycles,38806
dsib_eco,bench_line_latency,6
dsib_eco,cell_area_um2,854054
dsib_eco,core_area_um2,1.21073e+07
dsib_eco,die_area_um2,1.27069e+07
dsib_eco,eco_cells,341
dsib_eco,excepted_endpoints,8
dsib_eco,exceptions,7
dsib_eco,hold_slack_ns,0.048745
dsib_eco,max_delays_ns,30
dsib_eco,period_ns,10
dsib_eco,power_mw,14.0242
dsib_eco,setup_slack_ns,0.316097
dsib_eco,synth_cells,28404
dsib_eco,timed_endpoints,73011
dsib_eco,wire_length_um,3.90272e+06
