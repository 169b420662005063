# ECO STAGES
# 11 carries the changed connections and cells into the start database, 12
# routes again only the nets that they touched, 13 refills, extracts and
# writes the final views. Each reads the last one's database. The scan chains
# are the start's, since the ECO moves no flop.
ifeq ($(LEVEL)-$(TOP_FLOW),prs_top-eco)
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER ECO_MODE ECO_SPARE_REACH
STAMP_VARS += $(ECO_MODE) $(ECO_SPARE_REACH)
ECO_TCL := flow/eco/netlist_diff.py $(COMMON_TCL) $(LEVEL_SETTINGS) $(SDC_FUNC)

$(BUILD)/11_eco_patch.stamp: $(ECO_START)/final.odb $(ECO_START)/1_synth.v $(ECO_START)/$(CHAINS_STAGE).chains \
  $(BUILD)/1_synth.v $(ECO_TCL) flow/eco/11_eco_patch.tcl flow/eco/spare_map.tcl FORCE
	$(update_stamp)

$(BUILD)/11_eco_patch.odb: $(BUILD)/11_eco_patch.stamp
	@mkdir -p $(LOGS)
	@echo "11_eco_patch of $(LEVEL)"
	@python3 flow/eco/netlist_diff.py --start $(ECO_START)/1_synth.v --new $(BUILD)/1_synth.v --scope $(ECO_SCOPE) \
	 --mode $(ECO_MODE) --lef $(CELL_LEFS) $(EXTRA_LEFS) --out $(BUILD)/11_eco_patch.changes.tcl > $(LOGS)/11_eco_diff.log 2>&1 || { tail -30 $(LOGS)/11_eco_diff.log; exit 1; }
	@INPUT=$(ECO_START)/final OUTPUT=$(BUILD)/11_eco_patch CHANGES=$(BUILD)/11_eco_patch.changes.tcl \
	 $(PNR_RUN) flow/eco/11_eco_patch.tcl > $(LOGS)/11_eco_patch.log 2>&1 || { tail -30 $(LOGS)/11_eco_patch.log; exit 1; }
	@cp $(ECO_START)/$(CHAINS_STAGE).chains $(BUILD)/$(CHAINS_STAGE).chains
	@test -s $@

$(BUILD)/12_eco_route.stamp: $(BUILD)/11_eco_patch.odb $(ECO_TCL) flow/eco/12_eco_route.tcl flow/common/detailed_route.tcl FORCE
	$(update_stamp)

$(BUILD)/12_eco_route.odb: $(BUILD)/12_eco_route.stamp
	@echo "12_eco_route of $(LEVEL)"
	@INPUT=$(BUILD)/11_eco_patch OUTPUT=$(BUILD)/12_eco_route \
	 $(PNR_RUN) flow/eco/12_eco_route.tcl > $(LOGS)/12_eco_route.log 2>&1 || { tail -30 $(LOGS)/12_eco_route.log; exit 1; }
	@test -s $@

$(BUILD)/13_eco_final.stamp: $(BUILD)/12_eco_route.odb $(ECO_TCL) flow/eco/13_eco_final.tcl $(BACKEND_TCL) \
  flow/top/scan_check.tcl FORCE
	$(update_stamp)

$(BUILD)/13_eco_final.odb: $(BUILD)/13_eco_final.stamp
	@echo "13_eco_final of $(LEVEL)"
	@INPUT=$(BUILD)/12_eco_route OUTPUT=$(BUILD)/13_eco_final \
	 $(PNR_RUN) flow/eco/13_eco_final.tcl > $(LOGS)/13_eco_final.log 2>&1 || { tail -30 $(LOGS)/13_eco_final.log; exit 1; }
	@test -s $@
endif
