# TOP FLOWS
# TOP_FLOW picks what LEVEL=prs_top builds:
#   full   rtl/ laid out by the stage scripts (the release)
#   eco    a change to rtl/ carried onto a routed start by the ECO stages
# Both write build/prs_top, which the hand-off, the checks and sign-off read.
# The ECO stages take two more variables:
#   ECO_START  folder holding the start's final.odb, 1_synth.v and scan chains
#   ECO_SCOPE  instances whose logic the change touches; only their pins move
TOP_FLOW ?= full
FINAL_STAGE ?= 10_final
TOP_FINAL_STAGE := $(if $(filter eco,$(TOP_FLOW)),13_eco_final,10_final)
ECO_START ?=
ECO_SCOPE ?=

# ECO_MODE=metal keeps the base layers: every new cell of the change goes on
# the nearest free spare of its kind, and nothing is placed, moved or sized.
# A spare must lie within ECO_SPARE_REACH (um, Manhattan) of the cell's
# neighbours, which is the top's reach bar in make spares.
ECO_MODE ?= metal
ECO_SPARE_REACH ?= 60

ifeq ($(LEVEL)-$(TOP_FLOW),prs_top-eco)
FINAL_STAGE := 13_eco_final
ifeq ($(strip $(ECO_START)),)
$(error TOP_FLOW=eco needs ECO_START, the folder of the routed start)
endif
ifeq ($(strip $(ECO_SCOPE)),)
$(error TOP_FLOW=eco needs ECO_SCOPE, the instances that the change touches)
endif
endif
