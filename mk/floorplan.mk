# ============================================================================
# floorplan.mk : trial outlines and floorplan checks
# ============================================================================

.PHONY: outline-trial

# Share of the synthesized cell area from which the partition's outline is
# sized. A trial sets it below 1 to lay out the same netlist at a smaller
# outline; a release build never sets it.
OUTLINE_SCALE ?= 1
export FLOW_OUTLINE_SCALE := $(OUTLINE_SCALE)

ifneq ($(OUTLINE_SCALE),1)
ifneq ($(RELEASE),)
$(error OUTLINE_SCALE=$(OUTLINE_SCALE) is for trials, and a release build sizes the outline from the netlist)
endif
ifeq ($(BLOCK),sap_sector)
$(STAMPS)/floorplan: PNR_WORDS += outline_scale $(OUTLINE_SCALE)
endif
endif

# ============================================================================
# Trial outline
# ============================================================================

# The partition placed at the scaled outline gives the abstract, which is all
# that the top's floorplan, grid and placement read of it. Each scale builds
# in a folder of its own.
TRIAL_BUILD := $(BUILD)/trials/outline_$(OUTLINE_SCALE)

outline-trial:
	mkdir -p $(TRIAL_BUILD)
	$(MAKE) place BLOCK=sap_sector BUILD=$(TRIAL_BUILD)
	$(MAKE) abstract BUILD=$(TRIAL_BUILD)
	$(MAKE) place BLOCK=sap_top BUILD=$(TRIAL_BUILD)
