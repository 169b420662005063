ifeq ($(LEVEL),prs_tile)

# OUTLINE
# 5:3 outline, width a multiple of 1.728 um and height of 4.32 um, so that the
# site, M3, M5 and M7 grids (and rows, M4 and M6 tracks) repeat across the
# mirrored copies in the top. Sizes are derived in the tile's floorplan note.
TILE_WIDTH  ?= 115.776
TILE_HEIGHT ?= 69.12
CORE_MARGIN ?= 1.08

# M6 is shared with the top's window and lookup buses in bands parallel to
# the spine edge, a third of the height in all.
M6_BANDS ?= 8

# PLACEMENT
PLACE_DENSITY ?= 0.60

export TILE_WIDTH TILE_HEIGHT CORE_MARGIN M6_BANDS PLACE_DENSITY

endif
