include = "signoff/dsib.limits.toml"
design = "eco/design.json"
related_clocks = [["clk", "axi_clk"]]

# The tear-guard change, patched into the base's routed database
[files]
synth = "build/eco/synth/dsib.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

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
# Macros, pins, the clock tree and the grid's top layers stay as the base left them. The 26 new flops
# join existing clock leaves, and the ten guard compares lose their base cells, which the patch replaces.
[frozen]
start = "build/layout/final.def"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
layers = ["TopMetal1", "TopMetal2"]
except = [
  "u_regs.cfg_guard*", "u_regs.w_guard*", "u_scan.guard*", "g_bank*guard_copy*",
  "g_bank*u_guard/_*",
  # BEGIN cells that the stage removed or moved (make eco-frozen)
  "_27738_", "_37630_", "_37631_", "_37638_", "_37639_", "_37641_",
  "_37642_", "_37652_", "_37653_", "_37739_", "_37742_", "_37743_",
  "_37744_", "_37745_", "_37746_", "hold18303", "rebuffer11395",
  # END cells that the stage removed or moved
]
reason = "the change adds 26 flops on existing clock leaves (the six of release 1.1 and a copy of GUARD beside each bank's arbiter) and replaces each bank's guard compare; the listed base cells drove only the old CTRL and STATUS read-back bits 4, 5, 18 and 19 and are removed with them, or were moved by the legalisation of the new cells; the stage writes both lists (removed.txt, moved.txt) and make eco-frozen writes them here"

# CHANGE SIZE
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
