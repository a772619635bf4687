include = "signoff/dsib.limits.toml"
design = "eco/metal/design.json"
related_clocks = [["clk", "axi_clk"]]

# The metal revision: the change with CTRL.GUARD resetting to 1, rewired in metal on the change's routed
# database
[files]
synth = "build/eco/metal/synth/dsib.v"
def = "build/eco/metal/layout/final.def"
gds = "build/eco/metal/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# CROSSINGS
# While shifting, every register takes its scan input, so a reset pin crosses only where it reaches a
# memory. rst_n does, through the bank enables. axi_rst_n meets only register data and ports.
# In capture the constraints time both reset pins as plain inputs from the tester, so they need no
# entry there. The synchronizer entry stays in func, where the bypass is off.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer, and the tester drives rst_n in step with clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by the two flops of its own reset_sync"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words and the slave ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = [
  "axi_wdata[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]",
  "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
  "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "CTRL.PRIO at bit 0 and CTRL.GUARD at bits 5:4 under axi_wstrb[0] are the only writable fields, and a counter clears on any write to its address"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# FROZEN
# A change in metal alone: every cell of the change's routed database stays where it is, with its size,
# and the grid's top layers stay as they are
[frozen]
start = "build/eco/layout/final.def"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "the metal revision changes CTRL.GUARD's reset value by rewiring an inverter and a 2-input NAND of the spare island beside the register file into the D input of cfg_guard[0], so no cell is added, removed, moved or resized, and no mask below Metal1 changes"

# CHANGE SIZE
# Rewiring spare cells adds, removes, moves and resizes no cell
[[goal]]
figure = "metal_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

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
