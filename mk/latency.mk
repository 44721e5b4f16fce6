# ============================================================================
# latency.mk : series read latency and read stage slack
# ============================================================================

LATENCY_BENCH   := $(DELIVERED_DESIGN)
LATENCY_CHECK   := tb/sap_series_latency_check.sv
LATENCY_CASE    := tests/cases/series_read_five_cycles.patch
LATENCY_SECTORS := 4
LATENCY_MISSED  := reached the cross-product register 5 cycles after its address register, not 4

LATENCY_WORK       ?= $(BUILD)/series_latency
LATENCY_FAILS_WORK ?= $(BUILD)/series_latency_fails
STAGES_FAILS_WORK  ?= $(BUILD)/series_stages_fails
STAGES_DATABASE    ?= 6_final

.PHONY: series-latency series-latency-fails series-stages series-stages-fails

# ============================================================================
# Read latency in the bench
# ============================================================================

# Every file that the design names for its RTL and bench
latency_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"] + design["bench"]["data"]))' $(LATENCY_BENCH))

# The folder that holds the design's rtl/, tb/ and tests/, as its first RTL
# file names it, empty for the checkout's own
LATENCY_ROOT = $(patsubst %rtl/,%,$(dir $(firstword $(latency_files))))

# The top's RTL and bench files under a root, and the bench's runs with the
# core period, as the design file lists them
# $(call latency_sources,ROOT)
latency_sources = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(sys.argv[2] + "/" + name for name in design["files"] + design["bench"]["files"]))' $(LATENCY_BENCH) $(1)

latency_runs = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(run + " +period_ns=%s" % design["clocks"][0]["period_ns"] for run in design["bench"]["plusargs"]))' $(LATENCY_BENCH)

# The first of those runs alone. A pipe into head could end before the
# writer had written, and under pipefail its broken pipe failed the recipe.
latency_first_run = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(design["bench"]["plusargs"][0] + " +period_ns=%s" % design["clocks"][0]["period_ns"])' $(LATENCY_BENCH)

# The memories take the kit's functional model, the clock gates its cell model
# $(call latency_list,FILE,ROOT,EXTRA)
define latency_list
mkdir -p $(dir $(1))
printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MEMORY_CORE) \
  $(abspath $(VIEWS))/verilog/*.v $$($(call latency_sources,$(2))) $(3) > $(1)
endef

# The bench opens its vectors by paths relative to where it runs, so it runs
# in the design's source folder under ROOT. File list and log are absolute.
# $(call latency_sim,ROOT,FILE_LIST,LOG)
latency_sim = ( cd $(1)/$(LATENCY_ROOT) && $(call sim_cmd,$(2),sap_top_tb,$(SIM_SEED),$(3)) )

# A copy of the design's sources with a failing case applied, at the paths
# that the design file gives them below COPY
# $(call latency_copy,COPY,PATCH)
define latency_copy
mkdir -p $(1)/$(LATENCY_ROOT)
cp -r $(addprefix $(LATENCY_ROOT),rtl tb tests) $(1)/$(LATENCY_ROOT)
patch -d $(1)/$(LATENCY_ROOT) -p1 --quiet < $(2)
! diff -rq $(LATENCY_ROOT)rtl $(1)/$(LATENCY_ROOT)rtl > /dev/null
endef

# A run passes on exit 0 and BENCH PASS, with one summary from each sector's
# check and every read taken at cycle 4
# $(call latency_judge,LOG,STATUS,WORDS)
define latency_judge
read -r sectors reads late failures <<< "$$(awk '/^LATENCY /{ sectors++; reads += $$3; late += $$3 - $$6; failures += $$(NF-1) } \
  END { print sectors + 0, reads + 0, late + 0, failures + 0 }' $(1))"; \
if [ $(2) -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) \
   && [ $$sectors -eq $(LATENCY_SECTORS) ] && [ $$late -eq 0 ] && [ $$failures -eq 0 ]; then \
  echo "PASS $(3): $$reads series reads at cycle 4 in $$sectors sectors"; \
else \
  echo "FAIL $(3): exit $(2), $$sectors of $(LATENCY_SECTORS) sector summaries, $$reads reads, $$failures failures"; \
  grep -m 5 -i -E 'series read latency|BENCH FAIL|error' $(1) || tail -5 $(1); \
  false; \
fi
endef

# Every run of the bench, and at least one read in each sector over all runs
series-latency: views
	$(call design_files_check,$(latency_files))
	rm -rf $(LATENCY_WORK)
	$(call latency_list,$(LATENCY_WORK)/files.f,$(CURDIR),$(CURDIR)/$(LATENCY_ROOT)$(LATENCY_CHECK))
	status=0; number=0; \
	while read -r words; do \
	  number=$$((number + 1)); run=0; \
	  $(call latency_sim,$(CURDIR),$(abspath $(LATENCY_WORK))/files.f $$words,$(abspath $(LATENCY_WORK))/run$$number.log) || run=$$?; \
	  ( $(call latency_judge,$(LATENCY_WORK)/run$$number.log,$$run,$$words) ) || status=1; \
	done < <($(latency_runs)); \
	test $$number -gt 0 || { echo "FAIL $(LATENCY_BENCH) lists no bench run"; exit 1; }; \
	awk '/^LATENCY /{ reads[$$2] += $$3 } END { for (sector in reads) if (reads[sector] > 0) busy++; exit busy != $(LATENCY_SECTORS) }' \
	  $(LATENCY_WORK)/run*.log || { echo "FAIL not every sector read the series store"; status=1; }; \
	exit $$status

# The five-cycle variant of the read path: the bench's scoreboard alone
# passes it, the latency check must fail it on every sector
LATENCY_COPY = $(abspath $(LATENCY_FAILS_WORK))/project

series-latency-fails: series-latency
	rm -rf $(LATENCY_FAILS_WORK)
	$(call latency_copy,$(LATENCY_COPY),$(LATENCY_CASE))
	$(call latency_list,$(LATENCY_FAILS_WORK)/board.f,$(LATENCY_COPY),)
	$(call latency_list,$(LATENCY_FAILS_WORK)/check.f,$(LATENCY_COPY),$(LATENCY_COPY)/$(LATENCY_ROOT)$(LATENCY_CHECK))
	words=$$($(latency_first_run)); \
	status=0; $(call latency_sim,$(LATENCY_COPY),$(abspath $(LATENCY_FAILS_WORK))/board.f $$words,$(abspath $(LATENCY_FAILS_WORK))/board.log) || status=$$?; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(LATENCY_FAILS_WORK)/board.log \
	  || { echo "FAIL the scoreboard alone should pass the five-cycle variant"; tail -5 $(LATENCY_FAILS_WORK)/board.log; exit 1; }; \
	echo "PASS scoreboard alone, $$words: BENCH PASS on the five-cycle variant"; \
	status=0; $(call latency_sim,$(LATENCY_COPY),$(abspath $(LATENCY_FAILS_WORK))/check.f $$words,$(abspath $(LATENCY_FAILS_WORK))/check.log) || status=$$?; \
	test $$status -ne 0 || { echo "FAIL the latency check passed the five-cycle variant"; exit 1; }; \
	echo "PASS latency check, $$words: fails the five-cycle variant with exit $$status"
	grep -m 1 'series read latency:.*$(LATENCY_MISSED)' $(LATENCY_FAILS_WORK)/check.log
	test $$(grep -c '^LATENCY .* 0 at cycle 4,' $(LATENCY_FAILS_WORK)/check.log) -eq $(LATENCY_SECTORS)

# ============================================================================
# Read stage slack in the layout
# ============================================================================

# Setup slack at the slow corner into each of the four read stages, on the
# sign-off's parasitics where they are newer than the database
series-stages:
	test "$(BLOCK)" = sap_sector || { echo "FAIL the read stages are in sap_sector, not $(BLOCK)"; exit 1; }
	test -f $(RESULTS)/$(if $(filter synth,$(STAGES_DATABASE)),1_synth.v,$(STAGES_DATABASE).odb) \
	  || { echo "FAIL no $(STAGES_DATABASE) database in $(RESULTS)"; exit 1; }
	mkdir -p $(REPORTS) $(LOGS)
	STAGES_DATABASE=$(STAGES_DATABASE) $(call pnr_cmd,scripts/series_stages.tcl,$(LOGS)/$(STAGES_DATABASE).series_stages.log)
	cat $(REPORTS)/$(STAGES_DATABASE).series_stages.txt

# The five-cycle variant, synthesized in a copy of the project, has no path
# from the bank output registers into the merge register
STAGES_FAILS_BUILD = $(abspath $(STAGES_FAILS_WORK))/build
STAGES_FAILS_MAKE  = $(MAKE) -C $(STAGES_FAILS_WORK)/project BLOCK=sap_sector THREADS=$(THREADS) \
  BUILD=$(STAGES_FAILS_BUILD) VIEWS=$(STAGES_FAILS_BUILD)/views RESULTS=$(STAGES_FAILS_BUILD)/sap_sector \
  REPORTS=$(STAGES_FAILS_BUILD)/sap_sector/reports LOGS=$(STAGES_FAILS_BUILD)/sap_sector/logs \
  STAMPS=$(STAGES_FAILS_BUILD)/sap_sector/stamps STAGES_DATABASE=synth

series-stages-fails:
	rm -rf $(STAGES_FAILS_WORK) && mkdir -p $(STAGES_FAILS_WORK)/project
	cp -r Makefile mk tools flow constraints designs rtl scripts tb tests $(STAGES_FAILS_WORK)/project/
	patch -d $(STAGES_FAILS_WORK)/project -p1 --quiet < $(LATENCY_CASE)
	$(STAGES_FAILS_MAKE) synth > $(STAGES_FAILS_WORK)/synth.log 2>&1 || { tail -20 $(STAGES_FAILS_WORK)/synth.log; exit 1; }
	status=0; $(STAGES_FAILS_MAKE) series-stages > $(STAGES_FAILS_WORK)/stages.log 2>&1 || status=$$?; test $$status -ne 0
	grep -E '^FAIL merge: no path' $(STAGES_FAILS_BUILD)/sap_sector/reports/synth.series_stages.txt
	! grep -E '^FAIL (address|bank|cross|banks|parasitics)' $(STAGES_FAILS_BUILD)/sap_sector/reports/synth.series_stages.txt
