include = "signoff/dsib_eco_common.toml"

# POWER
# The chip's supply reaches the ring at its west and east sides, so the feed points stand every 200 um
# along the ring's TopMetal1 sides. Their places are fixed on the frozen die of 4365.72 x 2910.60 um, whose
# figures flow/config.mk holds.
[power]
mode = "func"

# IDLE LINKS
# In the workload run at 10 ns both links send their last word by 0.389 ms and the panel scans on to the
# end of the frame at 1.949 ms. The window holds the same cycles as the 0.6 to 2.16 ms of the 90 MHz grade.
# It opens long after the queues and merges have drained and closes before the closing register reads,
# so that only the scan-out and the idle clocks are measured.
from_ns = 540000
to_ns = 1944000

# The window's own share of the macros' access power, derived as the workload's from its scan reads alone
macro_mw.RM_IHPSG13_1P_2048x64_c2_bm_bist = 0.1203

sources.VDD = [
  ["TopMetal1", 24.76, 100.00],
  ["TopMetal1", 24.76, 300.00],
  ["TopMetal1", 24.76, 500.00],
  ["TopMetal1", 24.76, 700.00],
  ["TopMetal1", 24.76, 900.00],
  ["TopMetal1", 24.76, 1100.00],
  ["TopMetal1", 24.76, 1300.00],
  ["TopMetal1", 24.76, 1500.00],
  ["TopMetal1", 24.76, 1700.00],
  ["TopMetal1", 24.76, 1900.00],
  ["TopMetal1", 24.76, 2100.00],
  ["TopMetal1", 24.76, 2300.00],
  ["TopMetal1", 24.76, 2500.00],
  ["TopMetal1", 24.76, 2700.00],
  ["TopMetal1", 4340.84, 100.00],
  ["TopMetal1", 4340.84, 300.00],
  ["TopMetal1", 4340.84, 500.00],
  ["TopMetal1", 4340.84, 700.00],
  ["TopMetal1", 4340.84, 900.00],
  ["TopMetal1", 4340.84, 1100.00],
  ["TopMetal1", 4340.84, 1300.00],
  ["TopMetal1", 4340.84, 1500.00],
  ["TopMetal1", 4340.84, 1700.00],
  ["TopMetal1", 4340.84, 1900.00],
]
sources.VSS = [
  ["TopMetal1", 34.76, 100.00],
  ["TopMetal1", 34.76, 300.00],
  ["TopMetal1", 34.76, 500.00],
  ["TopMetal1", 34.76, 700.00],
  ["TopMetal1", 34.76, 900.00],
  ["TopMetal1", 34.76, 1100.00],
  ["TopMetal1", 34.76, 1300.00],
  ["TopMetal1", 34.76, 1500.00],
  ["TopMetal1", 34.76, 1700.00],
  ["TopMetal1", 34.76, 1900.00],
  ["TopMetal1", 34.76, 2100.00],
  ["TopMetal1", 34.76, 2300.00],
  ["TopMetal1", 34.76, 2500.00],
  ["TopMetal1", 34.76, 2700.00],
  ["TopMetal1", 4330.84, 100.00],
  ["TopMetal1", 4330.84, 300.00],
  ["TopMetal1", 4330.84, 500.00],
  ["TopMetal1", 4330.84, 700.00],
  ["TopMetal1", 4330.84, 900.00],
  ["TopMetal1", 4330.84, 1100.00],
  ["TopMetal1", 4330.84, 1300.00],
  ["TopMetal1", 4330.84, 1500.00],
  ["TopMetal1", 4330.84, 1700.00],
  ["TopMetal1", 4330.84, 1900.00],
]
