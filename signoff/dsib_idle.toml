include = "signoff/dsib.toml"

# IDLE LINKS
# In the workload run at 10 ns both links send their last word by 0.389 ms and the panel scans on to the
# end of the frame at 1.949 ms. The window holds the same cycles as the 0.6 to 2.16 ms of the 90 MHz grade.
# It opens long after the queues and merges have drained and closes before the closing register reads,
# so that only the scan-out and the idle clocks are measured.
[power]
from_ns = 540000
to_ns = 1944000
