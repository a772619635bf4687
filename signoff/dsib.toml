include = "signoff/dsib.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/dsib.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer, and the tester drives each reset pin in step with its clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by the two flops of its own reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# POWER
# The chip's supply reaches the ring at its west and east sides, so the feed points stand every 200 um
# along the ring's TopMetal1 sides. They follow the die of the current floorplan (4365.72 x 2910.60 um)
# and move with it until the outline is frozen.
[power]
mode = "func"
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
