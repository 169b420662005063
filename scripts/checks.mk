# PROJECT CHECKS
# Checks that sign-off does not make, run on the netlists of one stage of both
# levels (STAGE=final once the layouts are routed).
STAGE      ?= 6_dpl
CHECKS_DIR ?= build/checks
CHAINS_STAGE ?= 5_gpl

TILE_DIR := build/prs_tile
TOP_DIR  := build/prs_top
CHECK_WORK = $(CHECKS_DIR)/$@/$(LEVEL)
CELL_MODELS := $(CHECKS_DIR)/cells.v
SRAM_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeram_32x46.v

include tools/sim.mk

.PHONY: spares scan-sim scan-resets reset-sim bist-sim bist-resets gating power power-breakdown power-activity power-table flat-timing view-timing ir-sum ir-maps checks clock-tree

# Every check runs, and the target fails at the end if any of them failed
checks:
	@status=0; \
	$(MAKE) --no-print-directory gating LEVEL=prs_tile || status=1; \
	$(MAKE) --no-print-directory gating LEVEL=prs_top || status=1; \
	$(MAKE) --no-print-directory scan-sim LEVEL=prs_tile || status=1; \
	$(MAKE) --no-print-directory scan-sim LEVEL=prs_top || status=1; \
	$(MAKE) --no-print-directory scan-resets || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-timing CORE_PERIOD=941 || status=1; \
	$(MAKE) --no-print-directory power || status=1; \
	$(MAKE) --no-print-directory power POWER_PERIOD=941 || status=1; \
	$(MAKE) --no-print-directory ir-sum || status=1; \
	$(MAKE) --no-print-directory bist-sim || status=1; \
	$(MAKE) --no-print-directory bist-resets || status=1; \
	$(MAKE) --no-print-directory gate-checks || status=1; \
	$(MAKE) --no-print-directory gate-checks-netlist || status=1; \
	$(MAKE) --no-print-directory gate-checks-netlist STAGE=1_synth || status=1; \
	$(MAKE) --no-print-directory reset-window || status=1; \
	$(MAKE) --no-print-directory parse-gate-proof || status=1; \
	$(MAKE) --no-print-directory sampled-inputs || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	exit $$status

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --output $@

# GATED FLOPS AND SLVT
gating:
	python3 scripts/gating.py --tile $(TILE_DIR)/$(STAGE).v $(if $(filter prs_top,$(LEVEL)),--top $(TOP_DIR)/$(STAGE).v)

# SPARE CELLS
# Groups, area and reach of the spare cells of both levels on the placed or
# routed DEF, with every spare input tied and every group fixed. Reach is the
# Manhattan distance from any register to the nearest spare of each kind.
SPARE_REACH_TILE ?= 30
SPARE_REACH_TOP  ?= 60
SPARE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef

spares:
	@mkdir -p $(CHECKS_DIR)/spares
	@status=0; \
	python3 scripts/spare_report.py --def $(TILE_DIR)/$(STAGE).def --lef $(SPARE_LEFS) --reach $(SPARE_REACH_TILE) \
	 --level prs_tile > $(CHECKS_DIR)/spares/prs_tile.rpt || status=1; \
	python3 scripts/spare_report.py --def $(TOP_DIR)/$(STAGE).def --lef $(SPARE_LEFS) $(TILE_DIR)/views/prs_tile.lef \
	 --reach $(SPARE_REACH_TOP) --level prs_top > $(CHECKS_DIR)/spares/prs_top.rpt || status=1; \
	cat $(CHECKS_DIR)/spares/prs_tile.rpt $(CHECKS_DIR)/spares/prs_top.rpt; exit $$status

# SAMPLED INPUTS
# Clock gate enables and SRAM inputs of both levels, traced back to their
# launch points in both modes. The planted netlist passes only when exactly the
# pins listed with it fail.
.PHONY: sampled-inputs
SAMPLED_TESTS := tests/sampled

sampled-inputs:
	@status=0; \
	python3 scripts/check_sampled_inputs.py --netlist $(TILE_DIR)/$(STAGE).v --liberty $(LIBS_SS) \
	 --sdc func=constraints/prs_tile.func.sdc --sdc shift=constraints/prs_tile.shift.sdc || status=1; \
	python3 scripts/check_sampled_inputs.py --netlist $(TOP_DIR)/$(STAGE).v \
	 --liberty $(LIBS_SS) $(FLAT_SRAM_LIBS) $(TILE_DIR)/views/prs_tile_SS.lib \
	 --sdc func=constraints/prs_top.func.sdc --sdc shift=constraints/prs_top.shift.sdc || status=1; \
	python3 scripts/check_sampled_inputs.py --netlist $(SAMPLED_TESTS)/planted.v \
	 --liberty $(LIBS_SS) $(LIB_DIR)/fakeram_32x46.lib $(SAMPLED_TESTS)/planted.lib \
	 --sdc func=$(SAMPLED_TESTS)/planted.func.sdc --expect $(SAMPLED_TESTS)/planted.expected || status=1; \
	exit $$status

# SCAN SHIFT
scan-sim: $(CELL_MODELS)
	python3 scripts/scan_sim.py --level $(LEVEL) --netlist $(BUILD)/$(STAGE).v --chains $(BUILD)/$(CHAINS_STAGE).chains \
	 --tile-netlist $(TILE_DIR)/$(STAGE).v --tile-chains $(TILE_DIR)/$(CHAINS_STAGE).chains \
	 --cells $(CELL_MODELS) --models $(SRAM_MODELS) --work $(CHECK_WORK)

# SHORT CORE RESETS IN SCAN
# Short core resets in shift and around a capture with test_mode high, on the
# top's stage netlist with its chains, and the capture edge alone on the
# synthesized netlists and the RTL, which have no chains.
SCAN_RESETS_WORK = $(CHECKS_DIR)/scan-resets

scan-resets: $(CELL_MODELS)
	@status=0; \
	for mode in resets capture functional; do \
	  python3 scripts/scan_sim.py --level prs_top --netlist $(TOP_DIR)/$(STAGE).v --chains $(TOP_DIR)/$(CHAINS_STAGE).chains \
	   --tile-netlist $(TILE_DIR)/$(STAGE).v --tile-chains $(TILE_DIR)/$(CHAINS_STAGE).chains \
	   --cells $(CELL_MODELS) --models $(SRAM_MODELS) --$$mode --work $(SCAN_RESETS_WORK)/$(STAGE) || status=1; \
	done; \
	python3 scripts/scan_sim.py --level prs_top --netlist $(TOP_DIR)/1_synth.v --tile-netlist $(TILE_DIR)/1_synth.v \
	 --cells $(CELL_MODELS) --models $(SRAM_MODELS) --functional --work $(SCAN_RESETS_WORK)/1_synth || status=1; \
	python3 scripts/scan_sim.py --level prs_top --rtl designs/prs_top.json \
	 --cells $(CELL_MODELS) --models $(SRAM_MODELS) --functional --work $(SCAN_RESETS_WORK)/rtl || status=1; \
	exit $$status

# FOUR-STATE RESET
# The top's RTL, then the stage netlists of the tile and of the top with its
# tiles, each from an unknown state with both resets at their minimum lengths.
reset-sim: $(CELL_MODELS)
	python3 scripts/reset_sim.py --level prs_top --rtl designs/prs_top.json --cells $(CELL_MODELS) \
	 --models $(SRAM_MODELS) --work $(CHECKS_DIR)/$@
	python3 scripts/reset_sim.py --level prs_tile --netlist $(TILE_DIR)/$(STAGE).v --cells $(CELL_MODELS) \
	 --work $(CHECKS_DIR)/$@
	python3 scripts/reset_sim.py --level prs_top --netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	 --cells $(CELL_MODELS) --models $(SRAM_MODELS) --work $(CHECKS_DIR)/$@

# MEMORY BIST
# BIST from test_mode and from the AXI port on the stage netlists, once on
# clean SRAM models and once with one cell stuck (SRAM:WORD:BIT:VALUE, the SRAM
# numbered as its bit in BIST_FAIL_MAP). The planted run passes only when
# exactly that SRAM is reported.
BIST_FAULT ?= 9:17:5:1

bist-sim: $(CELL_MODELS)
	@status=0; \
	python3 scripts/bist_sim.py --netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	 --cells $(CELL_MODELS) --models $(SRAM_MODELS) --work $(CHECKS_DIR)/$@ || status=1; \
	python3 scripts/bist_sim.py --netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	 --cells $(CELL_MODELS) --models $(SRAM_MODELS) --fault $(BIST_FAULT) --work $(CHECKS_DIR)/$@ || status=1; \
	exit $$status

# Short core resets in the last cycles of BIST, from test_mode and from the AXI
# port, on the stage netlists, the synthesized netlists and the RTL, clean and
# with the planted fault
BIST_RESETS_WORK = $(CHECKS_DIR)/bist-resets

bist-resets: $(CELL_MODELS)
	@status=0; \
	for fault in "" "--fault $(BIST_FAULT)"; do \
	  python3 scripts/bist_sim.py --netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	   --cells $(CELL_MODELS) --models $(SRAM_MODELS) --resets $$fault --work $(BIST_RESETS_WORK)/$(STAGE) || status=1; \
	  python3 scripts/bist_sim.py --netlist $(TOP_DIR)/1_synth.v --tile-netlist $(TILE_DIR)/1_synth.v \
	   --cells $(CELL_MODELS) --models $(SRAM_MODELS) --resets $$fault --work $(BIST_RESETS_WORK)/1_synth || status=1; \
	  python3 scripts/bist_sim.py --rtl designs/prs_top.json \
	   --cells $(CELL_MODELS) --models $(SRAM_MODELS) --resets $$fault --work $(BIST_RESETS_WORK)/rtl || status=1; \
	done; \
	exit $$status

# IR SUM
# The top's drop at each tile's pins plus the tile's own drop, from the
# sign-off IR reports of both levels where they exist, else from the estimates.
SIGNOFF_DIR ?= build/signoff

ir-sum:
	python3 scripts/ir_sum.py --top-signoff $(SIGNOFF_DIR)/prs_top/ir --top-estimate $(TOP_DIR)/ir/ir \
	 --tile-signoff $(SIGNOFF_DIR)/prs_tile/ir --tile-estimate $(TILE_DIR)/ir/ir

# KEPT IR REPORTS
# The voltage reports of both levels' last sign-off runs, copied out of their
# run folders, which a copy of the build for a fault holds none of. The IR
# sum takes them with SIGNOFF_DIR=$(IR_KEPT).
IR_KEPT := $(CHECKS_DIR)/ir-reports
.PHONY: ir-reports

ir-reports:
	@for level in prs_tile prs_top; do \
	  rm -rf $(IR_KEPT)/$$level; mkdir -p $(IR_KEPT)/$$level/ir; \
	  for rail in VDD VSS; do \
	    cp $(SIGNOFF_DIR)/$$level/ir/$$rail.voltage.csv $(IR_KEPT)/$$level/ir/ || exit 1; \
	  done; \
	done

# IR MAPS
# Pictures of both rails at both levels for the documents, red at each level's
# share of the budget, and the worst drops against the shares.
TOP_IR ?= $(SIGNOFF_DIR)/prs_top/ir
TILE_IR ?= $(SIGNOFF_DIR)/prs_tile/ir

ir-maps:
	python3 scripts/ir_map.py signoff --top $(TOP_IR) --tile $(TILE_IR) --out doc/img

# PARASITICS
# A stage without its own SPEF takes wires estimated from its placement. Each
# check writes the estimates afresh, since they take a second.
ESTIMATES := $(CHECKS_DIR)/estimates
TILE_SPEF ?= $(or $(wildcard $(TILE_DIR)/$(STAGE).spef),$(ESTIMATES)/prs_tile_$(STAGE).spef)
TOP_SPEF  ?= $(or $(wildcard $(TOP_DIR)/$(STAGE).spef),$(ESTIMATES)/prs_top_$(STAGE).spef)
WIRES = $(if $(filter $(ESTIMATES)/%,$(TILE_SPEF) $(TOP_SPEF)),placement_estimate,extracted)

define estimate_wires
@mkdir -p $(ESTIMATES)
@for level in prs_tile prs_top; do \
  spef=$(ESTIMATES)/$${level}_$(STAGE).spef; \
  case " $(TILE_SPEF) $(TOP_SPEF) " in *" $$spef "*) \
    echo "wires of $$level at $(STAGE) estimated from its placement"; \
    INPUT=build/$$level/$(STAGE) OUTPUT=$$spef $(PNR_RUN) scripts/estimate_spef.tcl > $$spef.log 2>&1 || \
    { tail -20 $$spef.log; exit 1; };; \
  esac; \
done
endef

# FLAT TIMING
# The top and its eight tiles linked flat, with each level's wires, at SS for
# setup and FF for hold in both modes. CORE_PERIOD (ps) times the same layout
# at another grade, in a folder of its own.
FLAT_SRAMS := fakeram7_256x32 fakeram_32x46
FLAT_SRAM_LIBS := $(foreach ram,$(FLAT_SRAMS),$(LIB_DIR)/$(ram).lib)
CLOCK_TREE_BUILT ?= $(if $(filter 1_synth 5_gpl 6_dpl,$(STAGE)),0,1)

FLAT_WORK = $(CHECKS_DIR)/flat-timing$(if $(CORE_PERIOD),_$(CORE_PERIOD))

flat-timing:
	$(estimate_wires)
	@mkdir -p $(FLAT_WORK)
	@for mode in func shift; do for corner in SS FF; do \
	  log=$(FLAT_WORK)/$(STAGE)_$${mode}_$$corner.log; \
	  echo "flat timing of $(STAGE) in $$mode at $$corner"; \
	  CORNER=$$corner MODE=$$mode SDC=constraints/prs_top.$$mode.sdc CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD)) TILE_NETLIST=$(TILE_DIR)/$(STAGE).v TOP_NETLIST=$(TOP_DIR)/$(STAGE).v \
	  TILE_SPEF=$(TILE_SPEF) TOP_SPEF=$(TOP_SPEF) WIRES=$(WIRES) SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
	  $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	python3 scripts/flat_summary.py $(FLAT_WORK)/$(STAGE)_*.log

# TIMING VIEWS OF THE TOP
# The routed top and a wrapper around one copy of its Liberty view, timed
# under the functional constraints, setup at SS and hold at FF, with the worst
# slack of each port group from both. The layout goes first in each corner,
# because the wrapper takes the mean clock arrival that it measures. The check
# fails where a view gives more slack than the top or more than VIEW_BAND ps
# less.
TOP_VIEWS ?= $(TOP_DIR)/views
VIEW_TIMING := $(CHECKS_DIR)/view-timing
VIEW_BAND := 10

view-timing:
	@mkdir -p $(VIEW_TIMING)
	@rm -f $(VIEW_TIMING)/*.log $(VIEW_TIMING)/arrivals_*.tcl
	@for corner in SS FF; do for side in layout view; do \
	  log=$(VIEW_TIMING)/$${side}_$$corner.log; \
	  echo "port timing of the top's $$side at $$corner"; \
	  CORNER=$$corner SIDE=$$side TOP=$(TOP_DIR)/final VIEW_LIB=$(TOP_VIEWS)/prs_top_$$corner.lib \
	  MACRO_LIBS="$(FLAT_SRAM_LIBS) $(TILE_DIR)/views/prs_tile_$$corner.lib" SDC=constraints/prs_top.func.sdc \
	  WORK=$(VIEW_TIMING) $(PNR_RUN) scripts/view_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	python3 scripts/view_summary.py --band $(VIEW_BAND) $(VIEW_TIMING)/layout_*.log $(VIEW_TIMING)/view_*.log

# STANDARD-CELL POWER
# The bench's workload, quarter and idle runs on the top's netlist with its
# tiles, whatever LEVEL says, and power at TT over each run's steady window.
# POWER_PERIOD (ps) sets the bench's clock and the constraints' together. The
# requirements' clock also holds each load within 5% of release 1.9's, whose
# designed clock trunk took the idle load down by 8% (its candidate, trial 9 of
# R48).
POWER_RUNS := workload quarter idle
POWER_PERIOD ?= 888.9
POWER_WORK = $(CHECKS_DIR)/power/$(STAGE)_$(POWER_PERIOD)
POWER_TABLE = doc/power_table_$(POWER_PERIOD).rst
POWER_REFERENCE_941 := workload=29.41,quarter=10.24,idle=1.76
POWER_REFERENCE = $(POWER_REFERENCE_$(POWER_PERIOD))

power: $(CELL_MODELS)
	$(estimate_wires)
	@rm -f $(POWER_WORK)/*.json
	@for run in $(POWER_RUNS); do \
	  echo "power of the $$run run on $(STAGE)"; \
	  TILE_NETLIST=$(TILE_DIR)/$(STAGE).v TOP_NETLIST=$(TOP_DIR)/$(STAGE).v TILE_SPEF=$(TILE_SPEF) TOP_SPEF=$(TOP_SPEF) \
	  SDC=constraints/prs_top.func.sdc CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
	  python3 scripts/power.py measure --run $$run --top-netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	   --cells $(CELL_MODELS) --models $(SRAM_MODELS) --layout-tool "$(PNR_RUN)" --work $(POWER_WORK) --breakdown \
	   --period-ps $(POWER_PERIOD) || true; \
	done
	python3 scripts/power.py judge --work $(POWER_WORK) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --band 0.05)

# The last power runs judged again, without their simulations
.PHONY: power-judge

power-judge:
	python3 scripts/power.py judge --work $(POWER_WORK) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --band 0.05)

# Power by unit and kind, and the table for chip integration, from the last power runs
# The top's stage netlists come from the ECO's start database when the top is patched
TOP_STAGES_DIR := $(if $(filter eco,$(TOP_FLOW)),$(ECO_START),$(TOP_DIR))
STAGE_NETLISTS := 5_gpl 6_dpl 7_cts

power-breakdown:
	python3 scripts/power.py breakdown --work $(POWER_WORK) --top-netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	 --top-stages $(TOP_STAGES_DIR)/1_synth.v $(foreach stage,$(STAGE_NETLISTS),$(TOP_STAGES_DIR)/$(stage).v) \
	 --tile-stages $(TILE_DIR)/1_synth.v $(foreach stage,$(STAGE_NETLISTS),$(TILE_DIR)/$(stage).v)

# Activity by unit: flops clocked without a load, data toggling under a low
# valid, wide muxes moving between uses. It runs the three power loads again
# itself, into $(POWER_WORK)/activity: on the stage netlists for the flops and
# on the RTL for the named nets, with the bench, plusargs and period of power.
# The VCDs are deleted after reading. ACTIVITY_PAIRS adds VALID=DATA pairs.
ACTIVITY_PAIRS ?=

power-activity: $(CELL_MODELS)
	python3 scripts/activity.py --top-netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	 --rtl designs/prs_top.json --cells $(CELL_MODELS) --models $(SRAM_MODELS) --work $(POWER_WORK)/activity \
	 --period-ps $(POWER_PERIOD) --stage $(STAGE) --output $(POWER_WORK)/activity.txt \
	 $(foreach pair,$(ACTIVITY_PAIRS),--pair '$(pair)')

power-table:
	python3 scripts/power.py table --work $(POWER_WORK) --top-netlist $(TOP_DIR)/$(STAGE).v --tile-netlist $(TILE_DIR)/$(STAGE).v \
	 --output $(POWER_TABLE) --period-ps $(POWER_PERIOD)

# SIGN-OFF
# Every level from a clean checkout to GDS and its hand-off views, the sign-off
# command on the tile and then on the top, and the project's own checks on the
# final netlists. The top's levels check reads the tile's run, so the tile goes
# first.
# The top's faults judge copies of the build, which hold the power results but
# none of sign-off's run folders. Power therefore runs on the new netlists
# before either sign-off, since its results would otherwise be the previous
# layout's. The IR reports are kept outside the run folders only after both
# runs, for the release run's IR fault. The checks run last, so that the IR sum
# reads this run's reports and the power tables the last power runs.
.PHONY: signoff picture

signoff:
	$(MAKE) handoff
	@status=0; \
	$(MAKE) --no-print-directory power STAGE=final || status=1; \
	signoff run signoff/prs_tile.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/prs_top.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory ir-reports || status=1; \
	$(MAKE) --no-print-directory checks STAGE=final || status=1; \
	$(MAKE) --no-print-directory power-table ir-maps picture STAGE=final || status=1; \
	$(MAKE) --no-print-directory power-table STAGE=final POWER_PERIOD=941 || status=1; \
	exit $$status

# README PICTURE
# The committed picture is the routed top's, cut down to 800 pixels wide.
picture: build/prs_top/final.png
	convert build/prs_top/final.png -resize 800x -colors 64 doc/img/layout.png

# CLOCK TREE
# The top's tree at one stage: insertion delay by group of sinks at SS and FF,
# the tree's levels and buffers, its wire by layer, trunk and tap cells, hold
# cells, and its power split from the power runs of both periods. Power is
# taken from whichever of the two exists, and the check fails with neither.
CLOCK_TREE_WORK := $(CHECKS_DIR)/clock-tree
CLOCK_TREE_SPEF = $(if $(filter final,$(STAGE)),$(TOP_DIR)/final_$(1).spef)
CLOCK_TREE_POWER ?= $(CHECKS_DIR)/power
CLOCK_TREE_PERIODS := 941 888.9
CLOCK_TREE_LEFS = $(foreach ram,$(FLAT_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(TILE_DIR)/views/prs_tile.lef
CLOCK_TREE_LIBS = $(FLAT_SRAM_LIBS) $(TILE_DIR)/views/prs_tile_$(1).lib

clock-tree:
	@mkdir -p $(CLOCK_TREE_WORK)
	@rm -f $(CLOCK_TREE_WORK)/$(STAGE).facts $(CLOCK_TREE_WORK)/$(STAGE).txt
	@echo "clock tree of prs_top at $(STAGE)"
	@INPUT=$(TOP_DIR)/$(STAGE) STAGE=$(STAGE) FACTS=$(CLOCK_TREE_WORK)/$(STAGE).facts SDC_FUNC=constraints/prs_top.func.sdc \
	 EXTRA_LEFS="$(CLOCK_TREE_LEFS)" EXTRA_LIBS_SS="$(call CLOCK_TREE_LIBS,SS)" EXTRA_LIBS_FF="$(call CLOCK_TREE_LIBS,FF)" \
	 SPEF_SS=$(call CLOCK_TREE_SPEF,SS) SPEF_FF=$(call CLOCK_TREE_SPEF,FF) \
	 $(PNR_RUN) scripts/clock_tree.tcl > $(CLOCK_TREE_WORK)/$(STAGE).log 2>&1 || { tail -20 $(CLOCK_TREE_WORK)/$(STAGE).log; exit 1; }
	python3 scripts/clock_tree.py --facts $(CLOCK_TREE_WORK)/$(STAGE).facts --stage $(STAGE) \
	 $(foreach period,$(CLOCK_TREE_PERIODS),--power $(period)=$(CLOCK_TREE_POWER)/$(STAGE)_$(period) \
	 --table $(period)=doc/power_table_$(period).rst) --output $(CLOCK_TREE_WORK)/$(STAGE).txt
