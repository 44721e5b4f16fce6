# ============================================================================
# figures.mk : layout figures of both levels and sign-off excerpts
# ============================================================================

# Size of all levels in the plan: four partitions of 19,000 cells and a top
# of 10,000
PLANNED_CELLS := 86000

FIGURES_FAILS := $(BUILD)/figures_fails
EXCERPT_FAILS := $(BUILD)/signoff_excerpt_fails

.PHONY: figures figures-level figures-final figures-fails signoff-excerpt signoff-excerpt-fails

# ============================================================================
# Layout figures
# ============================================================================

# The stages before the final one are read from this folder
FIGURES_EARLIER = $(RESULTS)

# The partition first, since the top adds its counts to the total
figures:
	$(MAKE) --no-print-directory BLOCK=sap_sector figures-level
	$(MAKE) --no-print-directory BLOCK=sap_top RESULTS=$(DELIVERED_TOP) FIGURES_EARLIER=$(BUILD)/sap_top figures-level

# One session for each database, which a session can read only once
# $(call figures_cmd,STAGE)
define figures_cmd
FIGURES_STAGE=$(1) FIGURES_PLANNED_CELLS=$(PLANNED_CELLS) FIGURES_EARLIER=$(FIGURES_EARLIER) \
$(call pnr_cmd,scripts/figures.tcl,$(LOGS)/$(1).figures.log)
endef

figures-level:
	mkdir -p $(REPORTS) $(LOGS)
	$(call figures_cmd,2_1_floorplan)
	$(call figures_cmd,2_3_pdn)
	$(call figures_cmd,3_3_place)
	$(MAKE) --no-print-directory figures-final

figures-final:
	$(call figures_cmd,6_final)
	cat $(REPORTS)/6_final.figures.txt

# The final figures of the partition without the rows of the earlier stages,
# and with every port left out, must fail on both. The run is named through
# a variable so that make -n prints it rather than running it and failing.
FIGURES_FAILS_MAKE = $(MAKE) --no-print-directory BLOCK=sap_sector REPORTS=$(FIGURES_FAILS) LOGS=$(FIGURES_FAILS)

figures-fails:
	rm -rf $(FIGURES_FAILS) && mkdir -p $(FIGURES_FAILS)
	status=0; ( FIGURES_LEFT_OUT='*' $(FIGURES_FAILS_MAKE) figures-final ) > $(FIGURES_FAILS)/make.log 2>&1 \
	  || status=$$?; test $$status -ne 0
	grep '^FAIL no utilization row of 2_1_floorplan' $(FIGURES_FAILS)/6_final.figures.txt
	grep '^FAIL no utilization row of 2_3_pdn' $(FIGURES_FAILS)/6_final.figures.txt
	grep '^FAIL no utilization row of 3_3_place' $(FIGURES_FAILS)/6_final.figures.txt
	grep '^FAIL no port register on core_clk' $(FIGURES_FAILS)/6_final.figures.txt

# ============================================================================
# Sign-off excerpts
# ============================================================================

SIGNOFF_RUNS := $(BUILD)/signoff

# Worst paths, IR drop and feed points of the partition's and the delivered
# top's last sign-off, each excerpt beside its level's layout
signoff-excerpt:
	status=0; for pair in sap_sector:$(BUILD)/sap_sector $(DELIVERED_SIGNOFF):$(DELIVERED_TOP); do \
	  mkdir -p $${pair#*:}/reports; \
	  python3 scripts/signoff_excerpt.py $(SIGNOFF_RUNS)/$${pair%%:*} $${pair#*:}/reports/signoff_excerpt.txt || status=1; \
	done; exit $$status

# A copy of the top's sign-off without one hold report and with one setup
# report cut before its slack must fail on both
signoff-excerpt-fails:
	rm -rf $(EXCERPT_FAILS) && mkdir -p $(EXCERPT_FAILS)
	cd $(SIGNOFF_RUNS)/$(DELIVERED_SIGNOFF) && cp --parents report.json timing/*/*/setup.rpt timing/*/*/hold.rpt ir/*.log ir/*.tcl $(abspath $(EXCERPT_FAILS))
	rm $(EXCERPT_FAILS)/timing/shift/fast_*/hold.rpt
	sed -i '/slack (/d' $(EXCERPT_FAILS)/timing/func/slow_*/setup.rpt
	status=0; python3 scripts/signoff_excerpt.py $(EXCERPT_FAILS) $(EXCERPT_FAILS)/signoff_excerpt.txt || status=$$?; test $$status -eq 1
	grep '^FAIL .*shift.*hold.rpt' $(EXCERPT_FAILS)/signoff_excerpt.txt
	grep '^FAIL .*func.*setup.rpt' $(EXCERPT_FAILS)/signoff_excerpt.txt
