# TOP FLOWS
# Release 1.2 is release 1.1's routed top with the patches in eco/ carried onto
# it. The RTL, tests and constraints of 1.1 stay as they are, so that the start
# database is rebuilt from them, and the patches are applied to a copy in
# build/eco. TOP_FLOW picks what LEVEL=prs_top builds:
#   eco   the patched top by the ECO stages, in build/prs_top (the release)
#   base  release 1.1 by the stage scripts, in build/prs_top_base (the start)
#   full  the patched RTL laid out again by the stage scripts, in build/prs_top_full
TOP_FLOW ?= eco
FINAL_STAGE ?= 10_final
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := build/eco
ECO_COPIED := rtl tb tests model constraints
ECO_BASE := build/prs_top_base
# Instances whose logic the patches change; only their pins are carried
ECO_SCOPE := u_reset_sync

# PATCHED COPY
# The copy is made again whenever a patch or a copied file changes, and the
# test cases are generated again in it, from its own generator and model.
$(ECO_SRC)/copy.stamp: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc') flow/eco/eco.mk FORCE
	$(update_stamp)

$(ECO_SRC)/copied: $(ECO_SRC)/copy.stamp
	@echo "patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/tree && mkdir -p $(ECO_SRC)/tree
	@cp -r $(ECO_COPIED) $(ECO_SRC)/tree/
	@find $(ECO_SRC)/tree -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC)/tree < $$patch || exit 1; done
	@cd $(ECO_SRC)/tree && python3 tests/gen_cases.py > /dev/null
	@for dir in $(ECO_COPIED); do rm -rf $(ECO_SRC)/$$dir; mv $(ECO_SRC)/tree/$$dir $(ECO_SRC)/$$dir; done
	@rm -rf $(ECO_SRC)/tree
	@touch $@

$(foreach dir,$(ECO_COPIED),$(eval $(ECO_SRC)/$(dir)/%: $(ECO_SRC)/copied ; @test -e $$@))

.PHONY: eco-copy
eco-copy: $(ECO_SRC)/copied

# The top's bench and checks read the patched copy
TOP_DESIGN := designs/prs_top_eco.json
RTL_DIR := $(ECO_SRC)/rtl
TB_DIR := $(ECO_SRC)/tb
TOP_SDC_DIR := $(ECO_SRC)/constraints

ifeq ($(LEVEL),prs_top)
ifeq ($(TOP_FLOW),base)
BUILD := $(ECO_BASE)
LOGS := $(BUILD)/logs
else
RTL_FILES := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))
SDC_FUNC := $(ECO_SRC)/$(SDC_FUNC)
SDC_SHIFT := $(ECO_SRC)/$(SDC_SHIFT)
endif
ifeq ($(TOP_FLOW),full)
BUILD := build/prs_top_full
LOGS := $(BUILD)/logs
endif
ifeq ($(TOP_FLOW),eco)
FINAL_STAGE := 13_eco_final
endif
endif
