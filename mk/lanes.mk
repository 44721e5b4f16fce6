# ============================================================================
# lanes.mk : search queue of a two-lane sector
# ============================================================================

LANES2_DESIGN := designs/sap_sector.json
LANES2_BENCH  := tests/lanes2_queue_tb.sv
LANES2_CASE   := tests/cases/queue_push_ignores_full.patch

LANES2_WORK       ?= $(BUILD)/lanes2
LANES2_FAILS_WORK ?= $(LANES2_WORK)/fails

.PHONY: lanes2-queue lanes2-queue-fails

lanes2_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANES2_DESIGN))

# The memories take the kit's functional model, the clock gates its cell model
# $(call lanes2_list,FOLDER,ROOT)
define lanes2_list
mkdir -p $(1)
printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MEMORY_CORE) \
  $(abspath $(VIEWS))/verilog/*.v $(addprefix $(2)/,$(lanes2_rtl)) $(abspath $(LANES2_BENCH)) > $(1)/files.f
endef

# A run passes on exit 0 with the bench's PASS line and no FAIL line
# $(call lanes2_run,FOLDER)
define lanes2_run
status=0; $(call sim_cmd,$(1)/files.f,lanes2_queue_tb,$(SIM_SEED),$(1)/run.log) || status=$$?; \
grep -E '^(snapshot|drained|LANES2)' $(1)/run.log || tail -20 $(1)/run.log
endef

lanes2-queue: views
	@test -n "$(strip $(lanes2_rtl))" || { echo "FAIL $(LANES2_DESIGN) names no RTL"; exit 1; }
	rm -rf $(LANES2_WORK)/rtl
	$(call lanes2_list,$(LANES2_WORK)/rtl,$(CURDIR))
	$(call lanes2_run,$(LANES2_WORK)/rtl); \
	test $$status -eq 0 && grep -q '^LANES2 PASS' $(LANES2_WORK)/rtl/run.log && ! grep -q '^LANES2 FAIL' $(LANES2_WORK)/rtl/run.log \
	  || { echo "FAIL lanes2-queue: exit $$status"; exit 1; }

# The gate step pushes into a full queue again in a copy of the RTL, so the
# bench must see the overflow
LANES2_COPY = $(abspath $(LANES2_FAILS_WORK))/project

lanes2-queue-fails: views
	@test -n "$(strip $(lanes2_rtl))" || { echo "FAIL $(LANES2_DESIGN) names no RTL"; exit 1; }
	rm -rf $(LANES2_FAILS_WORK)
	mkdir -p $(LANES2_COPY)
	cp -r rtl $(LANES2_COPY)/
	patch -d $(LANES2_COPY) -p1 --quiet < $(LANES2_CASE)
	! diff -rq rtl $(LANES2_COPY)/rtl > /dev/null
	$(call lanes2_list,$(LANES2_FAILS_WORK),$(LANES2_COPY))
	$(call lanes2_run,$(LANES2_FAILS_WORK)); \
	test $$status -ne 0 || { echo "FAIL lanes2-queue-fails: the bench passed the variant"; exit 1; }
	grep -q '^LANES2 FAIL .*(overflow 1)' $(LANES2_FAILS_WORK)/run.log
	! grep -q '^LANES2 PASS' $(LANES2_FAILS_WORK)/run.log
