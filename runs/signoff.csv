name,figure,value
dsib,bench_frame_cycles,38806
dsib,bench_line_latency,6
dsib,cell_area_um2,855025
dsib,core_area_um2,1.21073e+07
dsib,die_area_um2,1.27069e+07
dsib,excepted_endpoints,8
dsib,exceptions,7
dsib,hold_slack_ns,0.0631
dsib,max_delays_ns,33.333
dsib,period_ns,11.111
dsib,power_mw,12.6892
dsib,setup_slack_ns,1.33064
dsib,synth_cells,28942
dsib,timed_endpoints,72803
dsib,wire_length_um,3.81512e+06
dsib_eco,bench_frame_cycles,38806
dsib_eco,bench_line_latency,6
dsib_eco,cell_area_um2,856840
dsib_eco,core_area_um2,1.21073e+07
dsib_eco,die_area_um2,1.27069e+07
dsib_eco,eco_cells,320
dsib_eco,excepted_endpoints,8
dsib_eco,exceptions,7
dsib_eco,hold_slack_ns,0.062621
dsib_eco,max_delays_ns,33.333
dsib_eco,period_ns,11.111
dsib_eco,power_mw,12.7165
dsib_eco,setup_slack_ns,0.999927
dsib_eco,synth_cells,28313
dsib_eco,timed_endpoints,72851
dsib_eco,wire_length_um,3.84337e+06
