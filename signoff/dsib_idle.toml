include = "signoff/dsib.toml"

# IDLE LINKS
# In the workload run both links send their last word by 0.432 ms and the panel scans on to the end of
# the frame at 2.166 ms. The window opens long after the queues and merges have drained and closes before
# the closing register reads, so that only the scan-out and the idle clocks are measured.
[power]
from_ns = 600000
to_ns = 2160000
