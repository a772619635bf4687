include = "signoff/dsib_compact.limits.toml"
design = "compact/design.json"
related_clocks = [["clk", "axi_clk"]]

# The compact derivative: the change's sources with the memory self-test, synthesized afresh and laid
# out on a rectangle with no keep-out
[files]
synth = "build/compact/synth/dsib.v"
def = "build/compact/layout/final.def"
gds = "build/compact/layout/final.gds"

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
  "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
  "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[1]",
]
reason = "the writable fields are CTRL.PRIO and MBIST_CTRL.START at bit 0 and CTRL.GUARD at bits 5:4 under axi_wstrb[0], and MBIST_CTRL.FLIP at bits 25:16 under axi_wstrb[2] and axi_wstrb[3]; a counter clears on any write to its address"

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
