# CLOCK TREE
# LVT buffers only, so the tree's delay moves with the flops' own flavor.
CLOCK_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_SLEW ?= 55

# TIMING REPAIR
# The hold margin covers the few picoseconds that flat timing across both
# levels finds beyond a block timed alone.
SETUP_MARGIN ?= 5
HOLD_MARGIN ?= 6
# Setup slack that hold repair on global routes must leave. At 0 it may pad
# ends that already meet hold until their setup slack is gone.
HOLD_SETUP_MARGIN ?= 0
# Hold repair may use the kit's delay cells, which the general list of cells
# leaves out. Most hold cells sit on the receive bus behind its pin registers,
# and at full load they switch with the data. One delay cell stands for two to
# four buffers there, and the top's hold power fell from 0.61 to 0.19 mW.
HOLD_CELLS ?= */HB2xp67_* */HB3xp67_* */HB4xp67_*

# ROUTING
FILL_CELLS ?= $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

export CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_SLEW SETUP_MARGIN HOLD_MARGIN HOLD_SETUP_MARGIN HOLD_CELLS FILL_CELLS RC_RULES

.PHONY: cts grt route final views handoff

cts:   $(BUILD)/7_cts.odb
grt:   $(BUILD)/8_grt.odb
route: $(BUILD)/9_drt.odb
final: $(BUILD)/final.gds $(BUILD)/final.png

$(eval $(call layout_stage,6_dpl.odb,7_cts))
$(eval $(call layout_stage,7_cts.odb,8_grt))
$(eval $(call layout_stage,8_grt.odb,9_drt))
$(eval $(call layout_stage,9_drt.odb,10_final))

BACKEND_TCL := $(addprefix flow/common/,open_corners.tcl clock_report.tcl global_route.tcl detailed_route.tcl \
  extracted.tcl final.tcl)
$(foreach stage,7_cts 8_grt 9_drt 10_final,$(BUILD)/$(stage).stamp): flow/common/backend.mk $(BACKEND_TCL) \
  $(wildcard $(FLOW_DIR)/scan_check.tcl)

# FINAL VIEWS
# 10_final writes the database, the DEF, the netlist and the SPEF under their
# final names. The GDS is streamed from the DEF by KLayout, and the picture is
# drawn from the DEF by OpenROAD, because the layout tool draws none.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS ?=

$(BUILD)/final.def: $(BUILD)/$(FINAL_STAGE).odb
	@test -s $@

$(BUILD)/final.gds: $(BUILD)/final.def flow/common/gds_merge.py $(BLOCK_GDS)
	@echo "GDS of $(LEVEL)"
	@python3 flow/common/gds_merge.py --def $(BUILD)/final.def --top $(LEVEL) \
	 --lefs $(TECH_LEF) $(CELL_LEFS) $(EXTRA_LEFS) --gds $(CELL_GDS) --blocks $(BLOCK_GDS) \
	 --out $@ > $(LOGS)/final_gds.log 2>&1 || { tail -20 $(LOGS)/final_gds.log; exit 1; }

$(BUILD)/final.png: $(BUILD)/final.def flow/common/picture.tcl
	@echo "picture of $(LEVEL)"
	@DEF=$(BUILD)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_splash -exit \
	 flow/common/picture.tcl > $(LOGS)/final_png.log 2>&1 || { tail -20 $(LOGS)/final_png.log; exit 1; }

# VIEWS OF THE ROUTED BLOCK
# Each corner is written in a session of its own, from the routed database
# and its extracted wires, so that no view takes another corner's delays.
ROUTED_VIEWS := $(BUILD)/views/routed.stamp

views: $(ROUTED_VIEWS)

$(ROUTED_VIEWS): $(BUILD)/$(FINAL_STAGE).odb flow/common/views.tcl flow/common/clock_report.tcl $(SDC_FUNC) $(LEVEL_SETTINGS)
	@mkdir -p $(BUILD)/views $(LOGS)
	@for corner in SS TT FF; do \
	  echo "views of the routed $(LEVEL) at $$corner"; \
	  CORNER=$$corner INPUT=$(BUILD)/final VIEWS=$(BUILD)/views \
	  $(PNR_RUN) flow/common/views.tcl > $(LOGS)/routed_views_$$corner.log 2>&1 || \
	  { tail -20 $(LOGS)/routed_views_$$corner.log; exit 1; }; \
	done
	@touch $@

# HAND-OFF
# Both levels routed, their views written, and the set copied with a manifest
# of checksums and the commands that made each file. The views of the top are
# asked for even where its views rule fails, so that the hand-off stops on the
# missing files by name rather than going out without them.
HANDOFF := build/handoff

handoff:
	$(MAKE) final views LEVEL=prs_tile
	$(MAKE) final LEVEL=prs_top
	-$(MAKE) views LEVEL=prs_top
	python3 scripts/handoff.py --levels prs_tile prs_top --final-stage prs_top=$(TOP_FINAL_STAGE) --out $(HANDOFF)
