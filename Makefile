LEVEL   ?= prs_tile
THREADS ?= 4
BUILD   := build/$(LEVEL)
LOGS    := $(BUILD)/logs

# Cores to pin the tools to, such as CPUS=8-11
CPUS ?=
PIN_CPUS = $(if $(CPUS),taskset -c $(CPUS))

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS     := RVT LVT SLVT
lib_files = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call lib_files,SS)
LIBS_FF := $(call lib_files,FF)
LIBS_TT := $(call lib_files,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Small and fractional cells crowd the pins. Flops are limited to DFFHQN, whose
# twin SDFH takes the scan swap, and gates and latches are only instantiated.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Per level: RTL as the design description lists it, macros, flow folder
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(LEVEL).json'))['files']))")
EXTRA_LEFS  ?=
EXTRA_LIBS_SS ?=
EXTRA_LIBS_FF ?=
EXTRA_LIBS_TT ?=
BLACKBOXES  ?=
FLOW_DIR_prs_tile := flow/tile
FLOW_DIR_prs_top  := flow/top
FLOW_DIR := $(FLOW_DIR_$(LEVEL))
SDC_FUNC  := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc

include tools/tools.mk
-include flow/tile/tile.mk
-include flow/top/top.mk
include flow/eco/eco.mk

export LEVEL BUILD THREADS PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE
export LIBS_SS LIBS_FF LIBS_TT EXTRA_LEFS EXTRA_LIBS_SS EXTRA_LIBS_FF EXTRA_LIBS_TT
export SDC_FUNC SDC_SHIFT

.PHONY: synth floorplan pdn scan gpl place abstract equivalence ci clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
gpl:       $(BUILD)/5_gpl.odb
place:     $(BUILD)/6_dpl.odb

# STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so stages follow content rather than dates.
define update_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "$(STAMP_VARS)" | sha256sum >> $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

COMMON_TCL := $(addprefix flow/common/,platform.tcl constraints.tcl open.tcl report.tcl scan_swap.tcl scan_stitch.tcl)
LEVEL_SETTINGS := $(wildcard $(FLOW_DIR)/*.mk $(FLOW_DIR)/settings.tcl)
STAMP_VARS = $(LEVEL) $(VTS) $(DONT_USE) $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(BLACKBOXES) $(PLACE_DENSITY) $(SETUP_MARGIN) $(HOLD_SETUP_MARGIN) \
  $(CORE_PERIOD)

# SYNTHESIS
$(BUILD)/1_synth.stamp: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk Makefile $(LEVEL_SETTINGS) FORCE
	$(update_stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(LOGS)
	@echo "synthesis of $(LEVEL)"
	@SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(BUILD) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	 SYNTH_LIBS="$(LIBS_SS) $(EXTRA_LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(EXTRA_LEFS)" \
	 SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	 $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@test -s $@

# LAYOUT STAGES
# Each stage reads INPUT and writes OUTPUT (.odb, .def, .rpt); a stage script
# exits non-zero when its report shows a fault.
define layout_stage
$(BUILD)/$(2).stamp: $(BUILD)/$(1) $(COMMON_TCL) $(FLOW_DIR)/$(2).tcl $(LEVEL_SETTINGS) $(SDC_FUNC) FORCE
	$$(update_stamp)

$(BUILD)/$(2).odb: $(BUILD)/$(2).stamp
	@mkdir -p $(LOGS)
	@echo "$(2) of $(LEVEL)"
	@INPUT=$(BUILD)/$(basename $(1)) OUTPUT=$(BUILD)/$(2) \
	 $$(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
	@test -s $$@
endef

$(eval $(call layout_stage,1_synth.v,2_floorplan))
$(eval $(call layout_stage,2_floorplan.odb,3_pdn))
$(eval $(call layout_stage,3_pdn.odb,4_scan))
$(eval $(call layout_stage,4_scan.odb,5_gpl))
$(eval $(call layout_stage,5_gpl.odb,6_dpl))

# Spare cells are placed in global placement's stage
$(BUILD)/5_gpl.stamp: flow/common/spares.tcl

# VIEWS
# The level above reads the abstract and timing views of the routed block,
# written by the views target of the back end.
abstract: views

# EQUIVALENCE
# CI proves the netlist of the last stage that it runs against the RTL.
EQ_STAGE ?= 5_gpl
SCAN_OUTPUTS ?= scan_out
CLOCK_PORTS ?= clk

equivalence: $(BUILD)/$(EQ_STAGE).odb
	$(call equivalence_recipe,$(BUILD)/$(EQ_STAGE).v)

# CI
# The model's unit tests, the quick sign-off groups of both levels with their
# mutants and coverage, the tile through global placement with its
# equivalence check, the routed tile's views for the top, the top through
# global placement with its equivalence check, the early constraint checks of
# both, and the floorplan check and the sampled-input check on both placed
# netlists. Each sign-off run has its own folder.
CI_OUT := build/ci

ci:
	python3 -m pytest -q tests/test_model.py
	python3 tests/gen_cases.py --check
	python3 tests/gen_tile_cases.py --check
	signoff run signoff/prs_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/prs_top
	signoff run signoff/prs_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/prs_tile
	$(MAKE) gpl equivalence LEVEL=prs_tile
	signoff run signoff/prs_tile.toml --early build/prs_tile/5_gpl.def -j $(THREADS) --out $(CI_OUT)/prs_tile.early
	$(MAKE) abstract LEVEL=prs_tile
	$(MAKE) gpl equivalence LEVEL=prs_top
	signoff run signoff/prs_top.toml --early build/prs_top/5_gpl.def -j $(THREADS) --out $(CI_OUT)/prs_top.early
	python3 scripts/check_floorplan.py --tile build/prs_tile/5_gpl.def --tile-chains build/prs_tile/5_gpl.chains \
	  --top build/prs_top/5_gpl.def --top-chains build/prs_top/5_gpl.chains
	$(MAKE) sampled-inputs STAGE=5_gpl

clean:
	rm -rf $(BUILD)

FORCE:

-include flow/common/backend.mk
-include scripts/checks.mk
-include tb/bench.mk
include flow/eco/stages.mk
