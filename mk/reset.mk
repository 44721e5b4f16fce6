# ============================================================================
# reset.mk : beam table pins against an asynchronous core reset
# ============================================================================

include tools/reset_edge.mk

RESET_EDGE_WORK     ?= $(BUILD)/reset_edge
RESET_EDGE_CASE     := tests/cases/reset_async_assert.patch
RESET_EDGE_INSTANCE := u_beam_table_ram\.
RESET_EDGE_MEMORIES := 4
RESET_EDGE_PINS     := A_MEN A_WEN A_REN A_ADDR A_DIN
RESET_EDGE_GATE     := sg13g2_slgcp_1
RESET_EDGE_MISSED   := asynchronous R from register u_sector[0-3]\.u_reset_sync\.stage2, which is itself reset asynchronously

reset_edge_design = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(DELIVERED_DESIGN))
RESET_EDGE_TOP    = $(call reset_edge_design,[design["top"]])
RESET_EDGE_CLOCKS = $(call reset_edge_design,[clock["port"] for clock in design["clocks"]])

.PHONY: reset-edge reset-edge-fails

# ============================================================================
# Check
# ============================================================================

# The whole top is read, since the partitions' configuration comes from the
# top's registers. Scan is held off, as in functional mode.
# $(call reset_edge_synth,FOLDER,RTL)
define reset_edge_synth
rm -rf $(1) && mkdir -p $(1)
$(call reset_edge_cmd,$(RESET_EDGE_TOP),$(2),$(CELL_LIB_SLOW) $(MEMORY_LIBS_SLOW),$(RESET_EDGE_GATE),$(1),$(1)/synth.log)
endef

# $(call reset_edge_check,FOLDER)
reset_edge_check = python3 scripts/reset_edge.py $(1)/reset_edge.json --top $(RESET_EDGE_TOP) \
  --instance '$(RESET_EDGE_INSTANCE)' --memory '$(subst $(space),|,$(strip $(MEMORIES)))' --pins $(RESET_EDGE_PINS) \
  --expect $(RESET_EDGE_MEMORIES) $(foreach clock,$(RESET_EDGE_CLOCKS),--clock $(clock)) \
  --hold $(TEST_MODE)=0 --hold $(SCAN_ENABLE)=0 --clock-gate $(RESET_EDGE_GATE) > $(1)/report.txt

reset-edge: views
	$(call design_files_check,$(TOP_RTL))
	$(call reset_edge_synth,$(RESET_EDGE_WORK)/rtl,$(TOP_RTL))
	status=0; $(call reset_edge_check,$(RESET_EDGE_WORK)/rtl) || status=$$?; \
	grep -m 20 '^FAIL' $(RESET_EDGE_WORK)/rtl/report.txt || true; tail -1 $(RESET_EDGE_WORK)/rtl/report.txt; exit $$status

# ============================================================================
# Failing case
# ============================================================================

# The synchronizers clear their flops asynchronously again, as in release
# 2.0, so the partitions' registers before the pins are cleared at once
RESET_EDGE_COPY = $(RESET_EDGE_WORK)/case

reset-edge-fails: views
	$(call design_files_check,$(TOP_RTL))
	rm -rf $(RESET_EDGE_COPY) && mkdir -p $(RESET_EDGE_COPY)
	cp -r rtl $(RESET_EDGE_COPY)/
	patch -d $(RESET_EDGE_COPY) -p1 --quiet < $(RESET_EDGE_CASE)
	! diff -rq rtl $(RESET_EDGE_COPY)/rtl > /dev/null
	$(call reset_edge_synth,$(RESET_EDGE_COPY)/check,$(addprefix $(RESET_EDGE_COPY)/,$(TOP_RTL)))
	status=0; $(call reset_edge_check,$(RESET_EDGE_COPY)/check) || status=$$?; \
	test $$status -ne 0 || { echo "FAIL the check passed the asynchronous synchronizers"; exit 1; }
	grep -m 1 -E '^FAIL .*$(RESET_EDGE_MISSED)' $(RESET_EDGE_COPY)/check/report.txt
	for sector in 0 1 2 3; do \
	  grep -q -E "^FAIL u_sector$$sector\.u_beam_table\..*$(RESET_EDGE_MISSED)" $(RESET_EDGE_COPY)/check/report.txt \
	    || { echo "FAIL no path found at the beam table of u_sector$$sector"; exit 1; }; \
	done
	tail -1 $(RESET_EDGE_COPY)/check/report.txt
