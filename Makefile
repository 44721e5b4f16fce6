# ============================================================================
# Makefile : implementation flow of the partitions and the top
# ============================================================================

BLOCK    ?= sap_sector
THREADS  ?= 5

BUILD    := build
VIEWS    := $(BUILD)/views
RESULTS  := $(BUILD)/$(BLOCK)
REPORTS  := $(RESULTS)/reports
LOGS     := $(RESULTS)/logs
STAMPS   := $(RESULTS)/stamps

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# ============================================================================
# Kit and memory views
# ============================================================================

PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORY_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF      := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The shapes of the current memory release that the design uses
MEMORIES  := RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_1024x64_c2_bm_bist
WITHDRAWN := RM_IHPSG13_1P_2048x64_c2_bm_bist
CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C

MEMORY_LEFS      := $(foreach m,$(MEMORIES),$(VIEWS)/lef/$(m).lef)
MEMORY_GDS       := $(foreach m,$(MEMORIES),$(VIEWS)/gds/$(m).gds)
MEMORY_LIBS_SLOW := $(foreach m,$(MEMORIES),$(VIEWS)/lib/$(m)_slow_1p08V_125C.lib)

# ============================================================================
# Design
# ============================================================================

DESIGN    := designs/$(BLOCK).json
design     = $(shell python3 -c 'import json, sys; print(" ".join($(1)))' $(DESIGN) 2>/dev/null)
TOP       ?= $(call design,[json.load(open(sys.argv[1]))["top"]])
RTL       ?= $(call design,json.load(open(sys.argv[1]))["files"])
CLOCKS    ?= $(call design,[clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]])
SDC_FUNC  := constraints/$(BLOCK).sdc
SDC_SHIFT := constraints/$(BLOCK)_shift.sdc

# The top that the own checks and the hand-off read: its final views, its
# sign-off's name and the design file of its RTL and bench
DELIVERED_TOP     := $(BUILD)/sap_top
DELIVERED_SIGNOFF := sap_top
DELIVERED_DESIGN  := designs/sap_top.json

# Scan ports, held off or left out when the layout is proved against the RTL
SCAN_ENABLE := scan_en
TEST_MODE   := test_mode
SCAN_OUT    := scan_out

include tools/tools.mk

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone on a change of content, never of dates.
# $(call stamp,STAMP,FILES,WORDS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) /dev/null; echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

COMMON    := flow/common/setup.tcl tools/tools.mk $(wildcard flow/$(BLOCK)/*.tcl) $(VIEWS)/views.txt
PNR_WORDS := $(TOOL_VERSIONS) threads $(THREADS)

.PHONY: FORCE views synth size-units floorplan place cts route final eco ci-flow equiv check-floorplan check-floorplan-fails stitch-fails withdrawn ci signoff own-checks clean \
        check-bank-branch check-bank-branch-fails sram-hold

# ============================================================================
# Memory views
# ============================================================================

views: $(VIEWS)/views.txt

$(VIEWS)/views.txt: $(VIEWS)/stamp
	rm -rf $(VIEWS)/lef $(VIEWS)/lib $(VIEWS)/gds $(VIEWS)/verilog
	mkdir -p $(VIEWS)/lef $(VIEWS)/lib $(VIEWS)/gds $(VIEWS)/verilog
	for memory in $(MEMORIES); do \
	  cp $(MEMORY_KIT)/lef/$$memory.lef         $(VIEWS)/lef/; \
	  cp $(MEMORY_KIT)/gds/$$memory.gds         $(VIEWS)/gds/; \
	  cp $(MEMORY_KIT)/verilog/$$memory.v       $(VIEWS)/verilog/; \
	  for corner in $(CORNERS); do \
	    cp $(MEMORY_KIT)/lib/$${memory}_$$corner.lib $(VIEWS)/lib/; \
	  done; \
	done
	! find $(VIEWS) -name '*$(WITHDRAWN)*' | grep .
	cd $(VIEWS) && find lef lib gds verilog -type f | sort | xargs sha256sum > views.txt

$(VIEWS)/stamp: FORCE
	$(call stamp,$@,,$(MEMORIES) $(CORNERS) $(MEMORY_KIT))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	test -n "$(TOP)" -a -n "$(RTL)" || { echo "$(DESIGN) names no top or RTL"; exit 1; }
	mkdir -p $(REPORTS) $(LOGS)
	$(call synth_cmd,$(LOGS)/1_synth.log)
	$(call sdc_match_cmd,$(LOGS)/1_synth.log)
	python3 scripts/withdrawn_count.py $@ | tee $(REPORTS)/1_synth.withdrawn.txt

# Cells and area by unit, from a hierarchical run beside the flat one. The
# flat netlist is read as it stands, since a rule for it would start a
# synthesis, and a missing one fails.
SIZE_EXPAND := --expand sap_zpc_search
size-units: $(VIEWS)/views.txt
	mkdir -p $(REPORTS) $(LOGS)
	$(call synth_units_cmd,$(REPORTS)/1_synth.units_raw.txt,$(LOGS)/1_synth.units.log)
	python3 scripts/size_units.py $(REPORTS)/1_synth.units_raw.txt --top $(TOP) $(SIZE_EXPAND) \
	  --lef $(CELL_LEF) --flat $(RESULTS)/1_synth.v | tee $(REPORTS)/1_synth.units.txt

$(STAMPS)/synth: $(VIEWS)/views.txt FORCE
	$(call stamp,$@,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(VIEWS)/views.txt,$(TOP) $(TOOL_VERSIONS))

# ============================================================================
# Floorplan, scan flops and grid
# ============================================================================

floorplan: $(RESULTS)/2_3_pdn.odb

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call pnr_cmd,flow/common/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(STAMPS)/floorplan: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$@,$(RESULTS)/1_synth.v flow/common/floorplan.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

$(RESULTS)/2_2_scan.odb: $(STAMPS)/scan
	$(call pnr_cmd,flow/common/scan.tcl,$(LOGS)/2_2_scan.log)

$(STAMPS)/scan: $(RESULTS)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_1_floorplan.odb flow/common/scan.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

$(RESULTS)/2_3_pdn.odb: $(STAMPS)/pdn
	$(call pnr_cmd,flow/common/pdn.tcl,$(LOGS)/2_3_pdn.log)

$(STAMPS)/pdn: $(RESULTS)/2_2_scan.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_2_scan.odb flow/common/pdn.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

# ============================================================================
# Placement and scan chains
# ============================================================================

place: $(RESULTS)/3_place.def

$(RESULTS)/3_1_global.odb: $(STAMPS)/global
	$(call pnr_cmd,flow/common/global_place.tcl,$(LOGS)/3_1_global.log)

$(STAMPS)/global: $(RESULTS)/2_3_pdn.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_3_pdn.odb flow/common/global_place.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

$(RESULTS)/3_2_stitch.odb: $(STAMPS)/stitch
	$(call pnr_cmd,flow/common/stitch.tcl,$(LOGS)/3_2_stitch.log)

$(STAMPS)/stitch: $(RESULTS)/3_1_global.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_1_global.odb flow/common/stitch.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

$(RESULTS)/3_place.def: $(STAMPS)/place
	$(call pnr_cmd,flow/common/place.tcl,$(LOGS)/3_3_place.log)
	$(call sdc_match_cmd,$(LOGS)/3_3_place.log)

$(STAMPS)/place: $(RESULTS)/3_2_stitch.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_2_stitch.odb flow/common/place.tcl flow/common/ties.tcl flow/common/checks.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

# ============================================================================
# Clock tree
# ============================================================================

cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(STAMPS)/cts
	$(call pnr_cmd,flow/common/cts.tcl,$(LOGS)/4_cts.log)

$(STAMPS)/cts: $(RESULTS)/3_place.def FORCE
	$(call stamp,$@,$(RESULTS)/3_3_place.odb flow/common/cts.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

# ============================================================================
# Routing and final views
# ============================================================================

route: $(RESULTS)/5_route.odb

ROUTE_SCRIPT := flow/common/route.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(call pnr_cmd,$(ROUTE_SCRIPT),$(LOGS)/5_route.log)

$(STAMPS)/route: $(RESULTS)/4_cts.def FORCE
	$(call stamp,$@,$(RESULTS)/4_cts.odb flow/common/route.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.def: $(STAMPS)/final
	$(call pnr_cmd,flow/common/finish.tcl,$(LOGS)/6_final.log)
	$(call sdc_match_cmd,$(LOGS)/6_final.log)
	python3 scripts/withdrawn_count.py $@ | tee $(REPORTS)/6_final.withdrawn.txt

# Layouts of lower levels merged into the stream
STREAM_BLOCKS :=

# The stream tool reads the LEF named in its technology file, so a copy names
# them by absolute path; the memories' bit cells are empty by design
$(RESULTS)/6_final.gds: $(STAMPS)/stream
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MEMORY_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM)/sg13g2.lyt > $(RESULTS)/6_final.lyt
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(RESULTS)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(RESULTS)/6_final.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd cell_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(MEMORY_GDS)" -rd block_files=$(STREAM_BLOCKS) \
	  -rd allow_empty='RM_IHPSG13_1P_BITKIT_16x2_.*' \
	  -r flow/common/stream.py > $(LOGS)/6_final.gds.log 2>&1 || { tail -20 $(LOGS)/6_final.gds.log; exit 1; }

$(STAMPS)/stream: $(RESULTS)/6_final.def FORCE
	$(call stamp,$@,$(strip $(RESULTS)/6_final.def $(STREAM_BLOCKS) $(MEMORY_GDS) flow/common/stream.py),$(MEMORY_LEFS))

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_route.odb flow/common/finish.tcl flow/common/checks.tcl $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

# A repair round on the routed design, on sign-off's parasitics where
# FLOW_ECO_SPEF names them as corner and file pairs
eco: $(RESULTS)/6_final.def
	$(call pnr_cmd,flow/common/eco.tcl,$(LOGS)/6_eco.log)

# ============================================================================
# Checks
# ============================================================================

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/$(BLOCK)/settings.tcl --lef $(CELL_LEF) $(MEMORY_LEFS)

check-floorplan: $(RESULTS)/3_place.def
	$(FLOORPLAN_CHECK) --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def > $(REPORTS)/3_place.floorplan.txt \
	  || { grep FAIL $(REPORTS)/3_place.floorplan.txt; exit 1; }
	tail -1 $(REPORTS)/3_place.floorplan.txt

withdrawn: $(RESULTS)/3_place.def
	python3 scripts/withdrawn_count.py $(RESULTS)/1_synth.v
	python3 scripts/withdrawn_count.py $(RESULTS)/3_place.def

equiv: $(RESULTS)/equiv/report.json

$(RESULTS)/equiv/report.json: $(STAMPS)/equiv
	$(call equiv_cmd,$(RESULTS)/3_place.v,$(RESULTS)/equiv)

$(STAMPS)/equiv: $(RESULTS)/3_place.def FORCE
	$(call stamp,$@,$(RESULTS)/3_place.v $(RTL) scripts/drop_ports.py tools/tools.mk,$(TOOL_VERSIONS))

# Each series bank's clock pin and output registers on one branch of their own
check-bank-branch: $(RESULTS)/6_final.def
	$(call pnr_cmd,scripts/check_bank_branch.tcl,$(LOGS)/6_final.bank_branch.log)
	cat $(REPORTS)/6_final.bank_branch.txt

# A bank register moved onto a foreign clock leaf must fail the check
check-bank-branch-fails: $(RESULTS)/6_final.def
	status=0; ( BRANCH_CASE=tests/cases/bank_branch_bad.tcl BRANCH_REPORT=$(REPORTS)/6_final.bank_branch_bad.txt \
	  $(call pnr_cmd,scripts/check_bank_branch.tcl,$(LOGS)/6_final.bank_branch_bad.log) ) > /dev/null || status=$$?; test $$status -ne 0
	grep -E '^FAIL bank0: .* also clocks [0-9]+ other sinks' $(REPORTS)/6_final.bank_branch_bad.txt
	! grep '^FAIL bank1' $(REPORTS)/6_final.bank_branch_bad.txt

sram-hold: $(RESULTS)/6_final.def
	$(call pnr_cmd,scripts/sram_hold.tcl,$(LOGS)/6_final.sram_hold.log)
	cat $(REPORTS)/6_final.sram_hold.txt

ci-flow: place check-floorplan withdrawn equiv
	$(MAKE) -s check-floorplan-fails
	$(MAKE) -s stitch-fails

# Macros, pins and straps off the plan, and a second chain cut by a gate
# inside its segment; the first chain passes through a segment
check-floorplan-fails: views
	status=0; $(FLOORPLAN_CHECK) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  > $(BUILD)/floorplan_bad.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL  TopMetal1 straps over the height: 1 VDD, 2 VSS' $(BUILD)/floorplan_bad.txt
	grep -q '^ok    chain 0: ends at scan_out\[0\]' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL  chain 1: ends at None' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL  every flop in a chain (4 of 5)' $(BUILD)/floorplan_bad.txt
	grep -c FAIL $(BUILD)/floorplan_bad.txt

# A segment's stage fed through a gate, in a copy of the partition's first
# placement, must stop the stitching
STITCH_FAILS := $(BUILD)/stitch_fails

stitch-fails: BLOCK   := sap_sector
stitch-fails: RESULTS := $(STITCH_FAILS)
stitch-fails: REPORTS := $(STITCH_FAILS)/reports
stitch-fails: views
	test -f $(BUILD)/sap_sector/3_1_global.odb || { echo "FAIL no $(BUILD)/sap_sector/3_1_global.odb"; exit 1; }
	rm -rf $(STITCH_FAILS) && mkdir -p $(STITCH_FAILS)/reports
	STITCH_CASE_SOURCE=$(BUILD)/sap_sector/3_1_global.odb $(call pnr_cmd,tests/cases/stitch_segment_bad.tcl,$(STITCH_FAILS)/case.log)
	grep '^Case: ' $(STITCH_FAILS)/case.log
	status=0; ( $(call pnr_cmd,flow/common/stitch.tcl,$(STITCH_FAILS)/stitch.log) ) > /dev/null || status=$$?; test $$status -ne 0
	grep -E "stitch: .* has no scan input, and its D pin is not driven straight from a flop's Q" $(STITCH_FAILS)/stitch.log
	test ! -e $(STITCH_FAILS)/3_2_stitch.odb
	rm -f $(STITCH_FAILS)/3_1_global.odb
	STITCH_CASE_SOURCE=$(BUILD)/sap_sector/3_1_global.odb $(call pnr_cmd,tests/cases/stitch_gate_enable_bad.tcl,$(STITCH_FAILS)/case_enable.log)
	grep '^Case: ' $(STITCH_FAILS)/case_enable.log
	status=0; ( $(call pnr_cmd,flow/common/stitch.tcl,$(STITCH_FAILS)/stitch_enable.log) ) > /dev/null || status=$$?; test $$status -ne 0
	grep -E "stitch: .* don't shift on one clock that scan enable opens" $(STITCH_FAILS)/stitch_enable.log
	test ! -e $(STITCH_FAILS)/3_2_stitch.odb

# Every level from the checkout to GDS, its sign-off and the own checks,
# one whole sign-off at a time
signoff:
	$(MAKE) final BLOCK=sap_sector
	$(MAKE) check-bank-branch check-bank-branch-fails sram-hold
	signoff run signoff/sap_sector.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) abstract
	$(MAKE) final BLOCK=sap_top
	signoff run signoff/sap_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# The release bars, with RELEASE=1
SIGNOFF_FLAGS := $(if $(RELEASE),--release)

# The project's own checks on both built levels, each with its failing case
own-checks:
	$(MAKE) flat-timing scan-shift scan-shift-fails fourstate fourstate-fails antenna-strict antenna-strict-fails
	$(MAKE) withdrawn-gds withdrawn-gds-fails
	$(MAKE) series-latency series-latency-fails series-stages series-stages-fails
	$(MAKE) memory-enables memory-enables-fails
	$(MAKE) lanes2-queue lanes2-queue-fails
	$(MAKE) reset-edge reset-edge-fails
	$(MAKE) size-units BLOCK=sap_sector
	$(MAKE) size-units BLOCK=sap_top DESIGN=$(DELIVERED_DESIGN) RESULTS=$(DELIVERED_TOP)
	$(MAKE) figures figures-fails signoff-excerpt signoff-excerpt-fails
	$(MAKE) handoff handoff-chains-fails handoff-sdc-fails
	$(MAKE) handoff-repeat handoff-compare handoff-compare-fails

# Continuous integration: function, partition flow to placement, constraints
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(RESULTS)
include mk/checks.mk
include mk/latency.mk
include mk/withdrawn.mk
include mk/pictures.mk
include mk/handoff.mk
include mk/figures.mk
include flow/sap_top/rules.mk
include mk/enables.mk
include mk/repeat.mk
include mk/handover.mk
include mk/area.mk
include mk/floorplan.mk
include mk/lanes.mk
include mk/reset.mk
