source constraints/capture.sdc

# Fault: scan_en arrives 39 ns after the clock, too late for every test enable in a 40 ns period
set_input_delay {*}$core_edge -max 39.0 [get_ports scan_en]
