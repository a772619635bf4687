include = "signoff/dsib_compact_common.toml"

# POWER DURING A SELF-TEST
# The same feed points as the workload's configuration, on the derivative's die of 4290.84 x 2037.42 um
[power]
mode = "func"

# Between mbist_from_ns and mbist_to_ns the bench runs the test's operations alone, so the window holds
# the test's ten accesses a cycle and nothing of the drain or the hand-over either side.
workload = "+test=mbist_power"
from_ns = "mbist_from_ns"
to_ns = "mbist_to_ns"

# The test's own share, from make macro-power-share on this configuration's run, since the power step
# weights the test's accesses otherwise than the workload's. Until that run exists it holds the Liberty's
# figure for the March C- mix at 100 MHz (A_BIST_MEN high, A_BIST_WEN and A_BIST_REN each half the time):
# 138.88 pJ a cycle counted against 108.55 pJ from the separate duties.
macro_mw.RM_IHPSG13_1P_2048x64_c2_bm_bist = 3.033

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
