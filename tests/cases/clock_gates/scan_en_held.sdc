source constraints/capture.sdc

# Fault: scan_en held at 0 in capture, which leaves every test enable untimed
set_case_analysis 0 [get_ports scan_en]
