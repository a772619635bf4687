# FLOORPLAN
# The outline was frozen with the RTL. Its derivation (3:2 die, cells and
# macros at 52 % of the core less the keep-out, keep-out a tenth of the die)
# stands in the specification; the floorplan takes the figures as they are.
export FP_DIE_WIDTH ?= 4365.72
export FP_DIE_HEIGHT ?= 2910.60
# PLL keep-out in the northeast corner; its height follows from the macro rows
export FP_KEEPOUT_WIDTH ?= 1387.68
export FP_KEEPOUT_HEIGHT ?= 915.60
# Share of the core less the keep-out that the netlist's cells and macros fill at the floorplan
export FP_UTILIZATION ?= 0.52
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

# PINS
# Layer, size and place of every pin, from the abstract of release 1.1.1
export FP_PIN_TABLE ?= flow/abstract_1_1_1.txt
