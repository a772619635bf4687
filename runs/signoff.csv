name,figure,value
dsib,bench_frame_cycles,38806
dsib,bench_line_latency,6
dsib,cell_area_um2,873095
dsib,core_area_um2,1.21073e+07
dsib,die_area_um2,1.27069e+07
dsib,excepted_endpoints,8
dsib,exceptions,6
dsib,hold_slack_ns,0.042569
dsib,max_delays_ns,33.333
dsib,period_ns,11.111
dsib,power_mw,21.7919
dsib,setup_slack_ns,1.22041
dsib,synth_cells,31866
dsib,timed_endpoints,45321
dsib,wire_length_um,3.90969e+06
