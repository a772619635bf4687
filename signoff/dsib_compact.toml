include = "signoff/dsib_compact_common.toml"

# POWER
# The second chip's supply reaches the ring at its west and east sides, so the feed points stand every
# 200 um along the ring's TopMetal1 sides, on the derivative's die of 4290.84 x 2037.42 um (flow/compact.mk).
[power]
mode = "func"

# The power step gives each macro about a thirtieth of its access power, since it takes the enables of
# an access as independent. This share adds the rest: the access power that make macro-power counts in
# this run less the step's own figure, a mean over the ten macros, as the specification derives it. A new
# workload or layout needs it again from make macro-power-share.
macro_mw.RM_IHPSG13_1P_2048x64_c2_bm_bist = 0.4123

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
  ["TopMetal1", 4265.96, 100.00],
  ["TopMetal1", 4265.96, 300.00],
  ["TopMetal1", 4265.96, 500.00],
  ["TopMetal1", 4265.96, 700.00],
  ["TopMetal1", 4265.96, 900.00],
  ["TopMetal1", 4265.96, 1100.00],
  ["TopMetal1", 4265.96, 1300.00],
  ["TopMetal1", 4265.96, 1500.00],
  ["TopMetal1", 4265.96, 1700.00],
  ["TopMetal1", 4265.96, 1900.00],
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
  ["TopMetal1", 4255.96, 100.00],
  ["TopMetal1", 4255.96, 300.00],
  ["TopMetal1", 4255.96, 500.00],
  ["TopMetal1", 4255.96, 700.00],
  ["TopMetal1", 4255.96, 900.00],
  ["TopMetal1", 4255.96, 1100.00],
  ["TopMetal1", 4255.96, 1300.00],
  ["TopMetal1", 4255.96, 1500.00],
  ["TopMetal1", 4255.96, 1700.00],
  ["TopMetal1", 4255.96, 1900.00],
]
