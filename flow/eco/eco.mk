# TOP FLOWS
# Release 1.5 is release 1.4's routed top with the change to rtl/ carried onto
# it in metal. The sources hold 1.5, and the patches in eco/ take a copy of them
# back to 1.4, from which the start is laid out again by the stage scripts.
# TOP_FLOW picks what LEVEL=prs_top builds:
#   eco    the changed top by the ECO stages, in build/prs_top (the release)
#   start  release 1.4 by the stage scripts, in build/prs_top_start
#   full   rtl/ laid out again by the stage scripts, in build/prs_top_full
# The ECO stages take two more variables:
#   ECO_START  folder holding the start's final.odb, 1_synth.v and scan chains
#   ECO_SCOPE  instances whose logic the change touches; only their pins move
TOP_FLOW ?= eco
FINAL_STAGE ?= 10_final
TOP_FINAL_STAGE := $(if $(filter eco,$(TOP_FLOW)),13_eco_final,10_final)
START_BUILD := build/prs_top_start
ECO_START ?= $(START_BUILD)
ECO_SCOPE ?= u_reset_sync

# ECO_MODE=metal keeps the base layers: every new cell of the change goes on
# the nearest free spare of its kind, and nothing is placed, moved or sized.
# A spare must lie within ECO_SPARE_REACH (um, Manhattan) of the cell's
# neighbours, which is the top's reach bar in make spares.
ECO_MODE ?= metal
ECO_SPARE_REACH ?= 60

# START COPY
# The start's sources are a copy of rtl/ and constraints/ with the patches in
# START_PATCH_DIR applied. Only the start's synthesis and stages read it.
START_PATCH_DIR ?= eco
START_PATCHES := $(sort $(wildcard $(START_PATCH_DIR)/*.patch))
START_COPY := build/start_copy
START_COPIED := rtl constraints

$(START_COPY)/copy.stamp: $(START_PATCHES) $(shell find $(START_COPIED) -type f) flow/eco/eco.mk FORCE
	$(update_stamp)

$(START_COPY)/copied: $(START_COPY)/copy.stamp
	@echo "start's sources in $(START_COPY)"
	@rm -rf $(START_COPY)/tree && mkdir -p $(START_COPY)/tree
	@cp -r $(START_COPIED) $(START_COPY)/tree/
	@for patch in $(START_PATCHES); do patch -s -p1 -d $(START_COPY)/tree < $$patch || exit 1; done
	@for dir in $(START_COPIED); do rm -rf $(START_COPY)/$$dir; mv $(START_COPY)/tree/$$dir $(START_COPY)/$$dir; done
	@rm -rf $(START_COPY)/tree
	@touch $@

$(foreach dir,$(START_COPIED),$(eval $(START_COPY)/$(dir)/%: $(START_COPY)/copied ; @test -e $$@))

# CI applies the patches on every landing, so that a change to a patched file
# that breaks them shows there and not first in make signoff.
.PHONY: start-copy
start-copy: $(START_COPY)/copied

ifeq ($(LEVEL),prs_top)
ifeq ($(TOP_FLOW),start)
BUILD := $(START_BUILD)
LOGS := $(BUILD)/logs

# Release 1.4's top was laid out by make signoff, whose top make took these
# three settings from the tile's, through the environment of the make that
# called it. The start repeats them, so that it is release 1.4's layout.
PLACE_DENSITY := 0.60
SETUP_MARGIN := 5
HOLD_SETUP_MARGIN := 0
RTL_FILES := $(patsubst %,$(START_COPY)/%,$(RTL_FILES))
SDC_FUNC := $(START_COPY)/$(SDC_FUNC)
SDC_SHIFT := $(START_COPY)/$(SDC_SHIFT)
endif
ifeq ($(TOP_FLOW),full)
BUILD := build/prs_top_full
LOGS := $(BUILD)/logs
endif
ifeq ($(TOP_FLOW),eco)
FINAL_STAGE := 13_eco_final
ifeq ($(strip $(ECO_START)),)
$(error TOP_FLOW=eco needs ECO_START, the folder of the routed start)
endif
ifeq ($(strip $(ECO_SCOPE)),)
$(error TOP_FLOW=eco needs ECO_SCOPE, the instances that the change touches)
endif

# The default start is laid out first, by a make of its own
ifeq ($(ECO_START),$(START_BUILD))
.PHONY: start-top
$(ECO_START)/final.odb $(ECO_START)/1_synth.v $(ECO_START)/5_gpl.chains: start-top

start-top:
	@$(MAKE) --no-print-directory final LEVEL=prs_top TOP_FLOW=start
endif
endif
endif
