# ============================================================================
# handover.mk : separating case of the handover rule
# ============================================================================

HANDOVER_DESIGN  := designs/sap_top.json
HANDOVER_FAULT   := tests/cases/handover_quality_only.patch
HANDOVER_TEST    := strobe_align
HANDOVER_PAIRS   := 6

# A failed or empty left beam beside a good right fit of quality 0, which
# release 1.0.1 flags on the right
HANDOVER_MISSED := ^BENCH FAIL handover: ping [0-9]+ store [01] pair [0-2] \(.*\), row 1 \(.*\), left fit 0 q 0, right fit 1 q 0: flag on sector [1-3] beam 0, expected on sector [0-2] beam 63

HANDOVER_WORK       ?= $(BUILD)/handover_case
HANDOVER_FAILS_WORK ?= $(BUILD)/handover_case_fails

.PHONY: handover-case handover-case-fails

# ============================================================================
# File list and run
# ============================================================================

# The bench with the RTL that the design file lists, each RTL file taken
# from below ROOT, and the memory and cell models of the latency run
# $(call handover_list,FILE,ROOT)
define handover_list
mkdir -p $(dir $(1))
printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MEMORY_CORE) \
  $(VIEWS)/verilog/*.v $$(python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join([os.path.join(sys.argv[2], name) for name in design["files"]] + design["bench"]["files"]))' \
  $(HANDOVER_DESIGN) $(2)) > $(1)
endef

# The bench run of that test as the design lists it, with the core
# period; a missing run fails the recipe
handover_run = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[2]]; \
  runs or sys.exit("FAIL %s lists no run +test=%s" % tuple(sys.argv[1:])); \
  print(runs[0] + " +period_ns=%s" % design["clocks"][0]["period_ns"])' $(HANDOVER_DESIGN) $(HANDOVER_TEST)

# ============================================================================
# RTL
# ============================================================================

# The run passes, and its report shows the separating case at every pair
# on both stores
handover-case: views
	rm -rf $(HANDOVER_WORK)
	$(call handover_list,$(HANDOVER_WORK)/files.f,.)
	grep -q '^\./rtl/sap_handover.sv$$' $(HANDOVER_WORK)/files.f
	words=$$($(handover_run)); \
	status=0; $(call sim_cmd,$(HANDOVER_WORK)/files.f $$words,sap_top_tb,$(SIM_SEED),$(HANDOVER_WORK)/run.log) || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(HANDOVER_WORK)/run.log || grep -q '^BENCH FAIL' $(HANDOVER_WORK)/run.log; then \
	  echo "FAIL $$words on the RTL: exit $$status"; \
	  grep -m 5 '^BENCH FAIL' $(HANDOVER_WORK)/run.log || tail -5 $(HANDOVER_WORK)/run.log; \
	  exit 1; \
	fi; \
	pairs=$$(grep -cE '^BENCH NOTE handover store [01] pair [0-2]: .*, row 1 with right quality 0 [1-9][0-9]* times' $(HANDOVER_WORK)/run.log || true); \
	test $$pairs -eq $(HANDOVER_PAIRS) \
	  || { echo "FAIL $$words: the separating case reached $$pairs of $(HANDOVER_PAIRS) pairs and stores"; exit 1; }; \
	echo "PASS $$words on the RTL: separating case at $$pairs of $(HANDOVER_PAIRS) pairs and stores"

# ============================================================================
# Comparison by quality alone
# ============================================================================

# With release 1.0.1's comparison patched into a copy of the RTL, the same
# run must fail at each pair on both stores with the separating message,
# and at no other row of the rule
handover-case-fails: views
	rm -rf $(HANDOVER_FAILS_WORK)
	mkdir -p $(HANDOVER_FAILS_WORK)/source
	cp -r rtl $(HANDOVER_FAILS_WORK)/source/
	patch -d $(HANDOVER_FAILS_WORK)/source -p1 --quiet < $(HANDOVER_FAULT)
	! cmp -s rtl/sap_handover.sv $(HANDOVER_FAILS_WORK)/source/rtl/sap_handover.sv
	$(call handover_list,$(HANDOVER_FAILS_WORK)/files.f,$(HANDOVER_FAILS_WORK)/source)
	grep -q '^$(HANDOVER_FAILS_WORK)/source/rtl/sap_handover.sv$$' $(HANDOVER_FAILS_WORK)/files.f
	! grep -q '^rtl/' $(HANDOVER_FAILS_WORK)/files.f
	words=$$($(handover_run)); \
	status=0; $(call sim_cmd,$(HANDOVER_FAILS_WORK)/files.f $$words +max_errors=100,sap_top_tb,$(SIM_SEED),$(HANDOVER_FAILS_WORK)/run.log) || status=$$?; \
	test $$status -ne 0 || { echo "FAIL the comparison by quality alone passed $$words"; exit 1; }; \
	echo "PASS $$words with the comparison by quality alone: fails with exit $$status"
	grep -E '$(HANDOVER_MISSED)' $(HANDOVER_FAILS_WORK)/run.log
	test $$(grep -E '$(HANDOVER_MISSED)' $(HANDOVER_FAILS_WORK)/run.log | grep -oE 'store [01] pair [0-2]' | sort -u | wc -l) -eq $(HANDOVER_PAIRS)
	! grep '^BENCH FAIL handover' $(HANDOVER_FAILS_WORK)/run.log | grep -v -E '$(HANDOVER_MISSED)'
