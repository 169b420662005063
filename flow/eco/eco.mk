# TOP FLOWS
# LEVEL=prs_top is laid out from rtl/ by the stage scripts. TOP_FLOW=eco instead
# carries the RTL's change onto a routed top in metal, by the stages in
# stages.mk, and needs two variables:
#   ECO_START  folder holding the start's final.odb, 1_synth.v and scan chains,
#              outside build/prs_top
#   ECO_SCOPE  instances whose logic the change touches; only their pins move
# Both flows write build/prs_top, so clean it before changing flow.
TOP_FLOW ?= full
FINAL_STAGE ?= 10_final
TOP_FINAL_STAGE := $(if $(filter eco,$(TOP_FLOW)),13_eco_final,10_final)
ECO_START ?=
ECO_SCOPE ?=

# ECO_MODE=metal keeps the base layers: every new cell of the change goes on
# the nearest free spare of its kind, and nothing is placed, moved or sized.
# A spare must lie within ECO_SPARE_REACH (um, Manhattan) of the cell's
# neighbours, which is the top's reach bar in make spares.
ECO_MODE ?= full
ECO_SPARE_REACH ?= 60

# A change may instead be held as patches in eco/, or in ECO_PATCH_DIR for a
# trial. They are applied to a copy of rtl/ and constraints/ that only the
# ECO's synthesis and stages read, so they must be folded into the sources
# before sign-off.
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_COPY := build/eco_copy
ECO_COPIED := rtl constraints

ifeq ($(LEVEL)-$(TOP_FLOW),prs_top-eco)
ifeq ($(strip $(ECO_START)),)
$(error TOP_FLOW=eco needs ECO_START, the folder of the routed start)
endif
ifeq ($(strip $(ECO_SCOPE)),)
$(error TOP_FLOW=eco needs ECO_SCOPE, the instances that the change touches)
endif
FINAL_STAGE := 13_eco_final
ifneq ($(ECO_PATCHES),)
RTL_FILES := $(patsubst %,$(ECO_COPY)/%,$(RTL_FILES))
SDC_FUNC := $(ECO_COPY)/$(SDC_FUNC)
SDC_SHIFT := $(ECO_COPY)/$(SDC_SHIFT)
endif
endif

# PATCHED COPY
ifneq ($(ECO_PATCHES),)
$(ECO_COPY)/copy.stamp: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) flow/eco/eco.mk FORCE
	$(update_stamp)

$(ECO_COPY)/copied: $(ECO_COPY)/copy.stamp
	@echo "patched copy in $(ECO_COPY)"
	@rm -rf $(ECO_COPY)/tree && mkdir -p $(ECO_COPY)/tree
	@cp -r $(ECO_COPIED) $(ECO_COPY)/tree/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_COPY)/tree < $$patch || exit 1; done
	@for dir in $(ECO_COPIED); do rm -rf $(ECO_COPY)/$$dir; mv $(ECO_COPY)/tree/$$dir $(ECO_COPY)/$$dir; done
	@rm -rf $(ECO_COPY)/tree
	@touch $@

$(foreach dir,$(ECO_COPIED),$(eval $(ECO_COPY)/$(dir)/%: $(ECO_COPY)/copied ; @test -e $$@))
endif
