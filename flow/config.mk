# FLOORPLAN
# The die is sized from the netlist's cell area, flops counted as scan
# flops; FP_CELL_AREA (um2), when set, replaces that area.
# Cells and macros over the core less the keep-out, at the first floorplan
export FP_UTILIZATION ?= 0.52
# PLL keep-out in the northeast corner, as a share of the die area
export FP_KEEPOUT_SHARE ?= 0.10
# Channel between the two macro rows, in um
export FP_SPINE_HEIGHT ?= 700
# Gap through each macro row east of its third macro, in um
export FP_ROW_GAP ?= 150
# Die edge to core edge, eleven rows: the supply ring stays 20 um inside the die
export FP_CORE_MARGIN ?= 41.58
# Rows are cut this far around each macro
export FP_MACRO_HALO ?= 20
# Width of the north band kept for the register file, west of the north gap
export FP_REGISTER_WIDTH ?= 200

# PLACEMENT
export PLACE_DENSITY ?= 0.60

# SCAN
export SCAN_CHAINS ?= 8
# Width of the stripes that the chain order walks up and down, in um
export SCAN_STRIPE_WIDTH ?= 50
