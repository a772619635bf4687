# FLOORPLAN
# The derivative's outline: a plain rectangle with no keep-out. Its height
# is the two macro rows, the spine and the margins, and its width the five
# macros, the north and south gap and three narrow channels (derived in the
# specification's derivative section).
export FP_DIE_WIDTH ?= 4290.84
export FP_DIE_HEIGHT ?= 2037.42
export FP_KEEPOUT_WIDTH ?= 0
export FP_KEEPOUT_HEIGHT ?= 0
export FP_SPINE_HEIGHT ?= 700.86
export FP_ROW_GAP ?= 150
# The three narrow channels of each row, which the die's width leaves
export FP_CHANNEL ?= 45
export FP_CORE_MARGIN ?= 41.58
export FP_MACRO_HALO ?= 20
export FP_REGISTER_WIDTH ?= 0

# PLACEMENT
export PLACE_DENSITY ?= 0.75

# SPARE CELLS
# Each unit's island stands at the centroid of the unit's flip-flops, and
# further islands bring every flip-flop within reach of one
export SPARE_CENTROID ?= flops
export SPARE_REACH_UM ?= 300
# The reach islands are planned at 240 um, so that a flop at its 50 um bin's
# corner and moved by legalisation still lies within the 300 um
export SPARE_REACH_PLAN ?= 0.8

# SCAN
export SCAN_CHAINS ?= 8
export SCAN_STRIPE_WIDTH ?= 50

# PINS
export FP_PIN_TABLE ?= flow/compact_pins.txt
