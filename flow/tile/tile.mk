ifeq ($(LEVEL),prs_tile)

# OUTLINE
# 5:3 outline for 52% utilization after routing (design plan, Tile size). The
# width is a multiple of 0.432 um so that sites and the M3 and M5 pin tracks
# repeat from copy to copy, and the core height is a whole number of rows.
TILE_WIDTH  ?= 95.904
TILE_HEIGHT ?= 57.51
CORE_MARGIN ?= 1.08

# M6 is shared with the top's window and lookup buses in bands parallel to
# the spine edge, a third of the height in all.
M6_BANDS ?= 8

# PLACEMENT
# Settings that both levels name are set with := so that a make of one level
# never takes the other's from the environment of the make that called it.
PLACE_DENSITY := 0.60

export TILE_WIDTH TILE_HEIGHT CORE_MARGIN M6_BANDS PLACE_DENSITY

endif

ifeq ($(LEVEL),prs_tile)

# ROUTING
# Strip along the pin edge that holds no horizontal tile wire, below the
# first rail at the core margin (um)
PIN_RUN ?= 0.72

export PIN_RUN

endif
