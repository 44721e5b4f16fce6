# ============================================================================
# floorplan.mk : trial outlines and floorplan checks
# ============================================================================

.PHONY: outline-trial check-floorplan-top-fails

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
FLOORPLAN_CHECK += --outline-scale $(OUTLINE_SCALE)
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
	$(MAKE) place check-floorplan BLOCK=sap_sector BUILD=$(TRIAL_BUILD)
	$(MAKE) abstract BUILD=$(TRIAL_BUILD)
	$(MAKE) place check-floorplan BLOCK=sap_top BUILD=$(TRIAL_BUILD)

# ============================================================================
# Top floorplan check on its failing case
# ============================================================================

# A top with a die off 2:1, a wide channel, a narrow keep-out open on
# TopMetal1 with a cell and a pin in it, a sounding store off the north edge,
# pins off their edges and sectors, and a partition short of a VDD strap. Its
# partition abstract stands beside it, so no build is needed.
FLOORPLAN_TOP_BAD := tests/cases/floorplan_top_bad

check-floorplan-top-fails: views
	status=0; python3 scripts/check_floorplan.py --settings flow/sap_top/settings.tcl \
	  --lef $(CELL_LEF) $(foreach m,$(MEMORIES),$(VIEWS)/lef/$(m).lef) $(FLOORPLAN_TOP_BAD).lef \
	  --floorplan $(FLOORPLAN_TOP_BAD).def --placed $(FLOORPLAN_TOP_BAD).def \
	  > $(BUILD)/floorplan_top_bad.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL  die .*, 2:1' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  channel u_sector1 to u_sector2 60.00 um' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  keep-out 907.20 um wide' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  keep-out closed on Metal1 to TopMetal1 (TopMetal1)' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  nothing placed in the keep-out (2 found' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  sector pins sec<s>_\* reach partition s in sector order (1 astray' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  sector pins on the south edge below their partition pins (1 misplaced' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  west-edge groups .* (1 misplaced: snd_tvalid)' $(BUILD)/floorplan_top_bad.txt
	grep -q '^FAIL  u_sector0: 1 VDD and 2 VSS straps' $(BUILD)/floorplan_top_bad.txt
	grep -c FAIL $(BUILD)/floorplan_top_bad.txt
