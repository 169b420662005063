ifeq ($(LEVEL),prs_top)

# MACROS
# The tile is a hardened block, read by its abstract and timing views.
TILE_VIEWS ?= build/prs_tile/views
SRAMS := fakeram7_256x32 fakeram_32x46
SRAM_LEFS := $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
SRAM_LIBS := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib)
EXTRA_LEFS := $(SRAM_LEFS) $(TILE_VIEWS)/prs_tile.lef
EXTRA_LIBS_SS := $(SRAM_LIBS) $(TILE_VIEWS)/prs_tile_SS.lib
EXTRA_LIBS_TT := $(SRAM_LIBS) $(TILE_VIEWS)/prs_tile_TT.lib
EXTRA_LIBS_FF := $(SRAM_LIBS) $(TILE_VIEWS)/prs_tile_FF.lib
BLACKBOXES := prs_tile
CLOCK_PORTS := clk s_axi_aclk

$(BUILD)/1_synth.stamp: $(TILE_VIEWS)/prs_tile_SS.lib
$(BUILD)/2_floorplan.stamp: $(TILE_VIEWS)/prs_tile.lef
$(BUILD)/3_pdn.stamp: flow/top/bumps.tcl flow/top/pins.txt
$(BUILD)/5_gpl.stamp $(BUILD)/6_dpl.stamp: flow/top/scan_stitch.tcl flow/top/scan_check.tcl

# CLOCK TREE
# The top's tree spans the die, and its buffers above the gates switch in
# every cycle, so its leaves aim at a slower edge than the tile's. 75 ps at SS
# gave about 56 ps at the registers against 42, which leaves typical slew well
# under the sign-off limit of 60 ps. The tile's own tree at that edge overflowed
# its global route by one track.
CLOCK_SLEW := 75

# FLOORPLAN
# Channels between tiles, spine height and the gaps inside a bank are derived
# in the plan's floorplan section.
# Tiles are not mirrored in Y. No tile width and offset put both the M3 and the
# M5 pins of a mirrored tile on the top's tracks, and a trial route of a
# mirrored tile's nets gave twice the violations of an unmirrored one.
MIRROR_WEST_TILES ?= 0
TILE_CHANNEL ?= 10
SPINE_HEIGHT ?= 100
BANK_LOGIC_GAP ?= 8
BANK_BACK_GAP ?= 2
MACRO_HALO ?= 1
TILE_EDGE_BAND ?= 0

# POWER GRID
BUMP_PITCH ?= 50
BUMP_STRAP_WIDTH ?= 2.0
# M9 allows straps of at most 2 um (rule M9.W.5), so the bump straps are that wide.
BUMP_M9_WIDTH ?= 2.0
M5_PITCH ?= 2.7
M7_PITCH ?= 5.4
SRAM_M6_PITCH ?= 2.7
SRAM_M7_PITCH ?= 2.0

# PLACEMENT
PLACE_DENSITY := 0.50

export MIRROR_WEST_TILES TILE_CHANNEL SPINE_HEIGHT BANK_LOGIC_GAP BANK_BACK_GAP MACRO_HALO TILE_EDGE_BAND
export BUMP_PITCH BUMP_STRAP_WIDTH BUMP_M9_WIDTH M5_PITCH M7_PITCH SRAM_M6_PITCH SRAM_M7_PITCH PLACE_DENSITY

# TIMING VIEWS
# The top's views move each port's arcs by the difference between its budgets
# counted from the reference register and from the mean clock arrival.
VIEW_OFFSETS ?= 1
# Guard (ps) and share of each offset added to its move. The share covers the
# 5% derate on clock-to-output arcs, and the guard the view's own error, of
# which the driver's delay into a model pin against its delay into the routed
# net took up to 2.3 ps (test_mode's hold, R54).
VIEW_OFFSET_GUARD ?= 3.0
VIEW_OFFSET_SHARE ?= 0.06
export VIEW_OFFSETS VIEW_OFFSET_GUARD VIEW_OFFSET_SHARE

# IR ESTIMATE
# Static drop on the placed top, fed at the bumps, with the SRAMs read every
# cycle and every tile at its full-load power.
IR_SCALE ?= 1.25
# Bump pad across (um), a requirement on the package; it covers the three M9
# straps of a bump column.
IR_BUMP_SIZE ?= 16
# The SRAM figures are the specification's 5 and 2 mW at 941 ps, scaled to
# the 888.9 ps grade.
SRAM_256X32_MW ?= 5.294
SRAM_32X46_MW ?= 2.118
TILE_INSTANCES ?= 24000
CELL_ACTIVITY ?= 0.2
IR_INPUT ?= $(BUILD)/6_dpl

export IR_SCALE IR_BUMP_SIZE SRAM_256X32_MW SRAM_32X46_MW TILE_INSTANCES CELL_ACTIVITY BUMP_PITCH

.PHONY: ir
ir: $(BUILD)/ir/ir.rpt

$(BUILD)/ir/ir.rpt: $(IR_INPUT).odb scripts/ir_estimate.tcl scripts/ir_map.py flow/top/bumps.tcl
	@mkdir -p $(BUILD)/ir $(LOGS)
	@echo "IR estimate of $(LEVEL)"
	@INPUT=$(IR_INPUT) OUTPUT=$(BUILD)/ir/ir CORNER=TT \
	 $(PNR_RUN) scripts/ir_estimate.tcl > $(LOGS)/ir.log 2>&1 || { tail -30 $(LOGS)/ir.log; exit 1; }
	python3 scripts/ir_map.py $(BUILD)/ir/ir $(BUILD)/ir/ir_map.png
	@{ echo "# Feed points of both rails' bump pads, written by make ir LEVEL=prs_top; do not edit"; \
	  echo "[power]"; cat $(BUILD)/ir/ir.sources.toml; } > signoff/prs_top.bumps.toml

endif

ifeq ($(LEVEL),prs_top)

# CLOCK TRUNK
# Cells of the trunk and its tile taps, and the longest trunk segment (um).
TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_L
TAP_BUFFER ?= BUFx12f_ASAP7_75t_L
TRUNK_SPAN ?= 110
# The tiles' registers sit TILE_INSERTION ps after their clock pins at SS, the
# mean in the tile's final report, and the top's registers lead them by
# TILE_LEAD ps.
TILE_INSERTION ?= 226.8
TILE_LEAD ?= 55
# Delay buffers ahead of the register taps, the delay of one at SS (ps), and
# the sizes from which each tap buffer is chosen to trim its column
DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
DELAY_STEP ?= 24
TAP_TRIM_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Sizes for the receive pin gate's tap, the most that the pin registers may
# lead the mean arrival (ps, at SS), and how far the core clock's port
# registers may spread from their own mean
RECEIVE_BUFFERS ?= BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L
PIN_LEAD ?= 40
PORT_SPREAD ?= 32

# CLOCK TREE
# The AXI tree is brought to the core tree's mean arrival with buffers at its
# root, one at a time until it is within a step (ps). The aim is set early
# because the routed core tree came out 20 ps faster at SS than its estimate
# and the AXI delay chain 10 ps slower.
AXI_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
AXI_BALANCE_STEP ?= 8
AXI_BALANCE_AIM ?= -15

# TIMING REPAIR
# The paths into the tiles lost up to 30 ps between the tree stage and the
# routed, extracted layout, and the AXI address inputs ended 1 ps under a hold
# margin of 6 ps, so repair keeps more in hand at the top.
SETUP_MARGIN := 35
HOLD_MARGIN := 8
# Hold repair pads the SRAM address and write-data pins although they meet
# hold, on nets that the long lookup and BIST paths into them share. With no
# setup margin it took 85 ps of setup from the worst of them and left flat
# timing at +20 ps (run R27). It now leaves 35 ps, the flat target of 30 ps and
# 5 ps for the change from global routes to extracted wires.
HOLD_SETUP_MARGIN := 35

# FINAL VIEWS
BLOCK_GDS := build/prs_tile/final.gds

# PORTS IN FLAT TIMING
# Extra input delay on test_mode and lower minimum delay on the test outputs
# (ps) while the tree and route stages repair, for flat timing's reference
FLAT_INPUT_MARGIN ?= 60
FLAT_HOLD_MARGIN ?= 25

export AXI_DELAY_BUFFER AXI_BALANCE_STEP AXI_BALANCE_AIM PIN_LEAD PORT_SPREAD
export TRUNK_BUFFER TAP_BUFFER TRUNK_SPAN TILE_INSERTION TILE_LEAD DELAY_BUFFER DELAY_STEP TAP_TRIM_BUFFERS RECEIVE_BUFFERS
export FLAT_INPUT_MARGIN FLAT_HOLD_MARGIN

endif
