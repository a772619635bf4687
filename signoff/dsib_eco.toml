include = "signoff/dsib_eco_common.toml"

# POWER
# The chip's supply reaches the ring at its west and east sides, so the feed points stand every 200 um
# along the ring's TopMetal1 sides. Their places are fixed on the frozen die of 4365.72 x 2910.60 um, whose
# figures flow/config.mk holds.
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
