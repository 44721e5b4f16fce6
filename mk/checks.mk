# ============================================================================
# checks.mk : scan shift, four-state reset and strict antenna checks
# ============================================================================

SIM_SEED    ?= 1
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MEMORY_CORE := $(MEMORY_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-fails fourstate fourstate-fails antenna-strict antenna-strict-fails

# ============================================================================
# Scan shift
# ============================================================================

SCAN_WORK       := $(BUILD)/scan_shift
SCAN_FAILS_WORK := $(BUILD)/scan_shift_fails
SECTOR_NETLIST  := $(BUILD)/sap_sector/6_final.v

# The delivered top's final netlist once it is routed, its placed one until
# then
TOP_NETLIST ?= $(firstword $(wildcard $(DELIVERED_TOP)/6_final.v) $(DELIVERED_TOP)/3_place.v)

# Flip-flop outputs get 100 ps in a run-time copy of the kit's models. A flop
# behind a deeper clock branch then can't take its neighbour's new value in
# the same instant, whatever order the simulator gives same-time events.
# $(call scan_models,FOLDER)
define scan_models
rm -rf $(1) && mkdir -p $(1)
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $(CELL_MODELS)/sg13g2_stdcell.v > $(1)/cells.v
grep -q 'buf #0.1 (Q, int_fwire_IQ)' $(1)/cells.v
endef

# Flip-flop instances of a netlist, all of which the chains must hold
# $(call flop_count,NETLIST)
flop_count = $$(grep -cE '^\s*sg13g2_s?df' $(1))

# $(call scan_list,FOLDER,NAME,NETLISTS,WORDS)
define scan_list
printf '%s\n' +define+FUNCTIONAL $(4) $(CELL_MODELS)/sg13g2_udp.v $(1)/cells.v $(MEMORY_CORE) \
  $(VIEWS)/verilog/*.v $(3) tests/scan_shift_tb.sv > $(1)/$(2).f
endef

# $(call scan_run,FOLDER,NAME)
define scan_run
status=0; $(call sim_netlist_cmd,$(1)/$(2).f,scan_shift_tb,$(SIM_SEED),$(1)/$(2).log) || status=$$?; \
  grep -E '^chain|FAIL|PASS' $(1)/$(2).log || tail -20 $(1)/$(2).log; \
  exit $$status
endef

# The netlists are copied first, since a flow run may rewrite them meanwhile
scan-shift: views
	test -f $(SECTOR_NETLIST) || { echo "FAIL no final netlist of sap_sector ($(SECTOR_NETLIST))"; exit 1; }
	test -f $(TOP_NETLIST) || { echo "FAIL no placed or final netlist of sap_top ($(TOP_NETLIST))"; exit 1; }
	$(call scan_models,$(SCAN_WORK))
	cp $(SECTOR_NETLIST) $(SCAN_WORK)/sap_sector.v
	cp $(TOP_NETLIST) $(SCAN_WORK)/sap_top.v
	@echo "=== sap_sector from $(SECTOR_NETLIST)"
	$(call scan_list,$(SCAN_WORK),sap_sector,$(SCAN_WORK)/sap_sector.v,+flops=$(call flop_count,$(SCAN_WORK)/sap_sector.v))
	$(call scan_run,$(SCAN_WORK),sap_sector)
	grep -q '^PASS scan shift' $(SCAN_WORK)/sap_sector.log
	@echo "=== sap_top from $(TOP_NETLIST) with $(SECTOR_NETLIST)"
	$(call scan_list,$(SCAN_WORK),sap_top,$(SCAN_WORK)/sap_sector.v $(SCAN_WORK)/sap_top.v,+define+SCAN_TOP \
	  +flops=$$(( 4 * $(call flop_count,$(SCAN_WORK)/sap_sector.v) + $(call flop_count,$(SCAN_WORK)/sap_top.v) )))
	$(call scan_run,$(SCAN_WORK),sap_top)
	grep -q '^PASS scan shift' $(SCAN_WORK)/sap_top.log

# Scan inputs 0 and 1 of the partition trade places, so chains 0 and 1 must
# fail and the run with them
scan-shift-fails: views
	test -f $(SECTOR_NETLIST) || { echo "FAIL no final netlist of sap_sector ($(SECTOR_NETLIST))"; exit 1; }
	$(call scan_models,$(SCAN_FAILS_WORK))
	sed -e 's/(scan_in\[0\])/(scan_in_swapped)/g' -e 's/(scan_in\[1\])/(scan_in[0])/g' -e 's/(scan_in_swapped)/(scan_in[1])/g' \
	  $(SECTOR_NETLIST) > $(SCAN_FAILS_WORK)/sap_sector.v
	! cmp -s $(SECTOR_NETLIST) $(SCAN_FAILS_WORK)/sap_sector.v
	$(call scan_list,$(SCAN_FAILS_WORK),sap_sector,$(SCAN_FAILS_WORK)/sap_sector.v,+flops=$(call flop_count,$(SCAN_FAILS_WORK)/sap_sector.v))
	status=0; ( $(call scan_run,$(SCAN_FAILS_WORK),sap_sector) ) || status=$$?; test $$status -ne 0
	grep -q '^FAIL chain 0:' $(SCAN_FAILS_WORK)/sap_sector.log
	grep -q '^FAIL chain 1:' $(SCAN_FAILS_WORK)/sap_sector.log

# ============================================================================
# Four-state run after reset
# ============================================================================

FOURSTATE_WORK       := $(BUILD)/fourstate
FOURSTATE_FAILS_WORK := $(BUILD)/fourstate_fails
TOP_RTL               = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DELIVERED_DESIGN))
FOURSTATE_CASE_FILE  := sap_stream_formatter.sv

# The delivered design may name copies that are not written yet
# $(call design_files_check,FILES)
define design_files_check
@test -n "$(strip $(1))" || { echo "FAIL $(DELIVERED_DESIGN) names no RTL"; exit 1; }
@for file in $(1); do test -f $$file || { echo "FAIL $$file of $(DELIVERED_DESIGN) is missing"; exit 1; }; done
endef

# The clock gates take the kit's cell model and the memories its functional one
# $(call fourstate_list,FOLDER,RTL)
define fourstate_list
mkdir -p $(1)
printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(MEMORY_CORE) \
  $(VIEWS)/verilog/*.v $(2) tests/fourstate_tb.sv > $(1)/files.f
endef

# $(call fourstate_run,FOLDER)
define fourstate_run
status=0; $(call sim_cmd,$(1)/files.f,fourstate_tb,$(SIM_SEED),$(1)/run.log) || status=$$?; \
  grep -E '^stream|FAIL|PASS' $(1)/run.log || tail -20 $(1)/run.log; \
  exit $$status
endef

fourstate: views
	$(call design_files_check,$(TOP_RTL))
	rm -rf $(FOURSTATE_WORK)
	$(call fourstate_list,$(FOURSTATE_WORK),$(TOP_RTL))
	$(call fourstate_run,$(FOURSTATE_WORK))
	grep -q '^PASS four-state' $(FOURSTATE_WORK)/run.log

# The stream's valid register loses its reset in a copy of the RTL, so the
# first check after the reset must find snd_tvalid unknown
fourstate-fails: views
	$(call design_files_check,$(TOP_RTL))
	rm -rf $(FOURSTATE_FAILS_WORK) && mkdir -p $(FOURSTATE_FAILS_WORK)/rtl
	cp $(TOP_RTL) $(FOURSTATE_FAILS_WORK)/rtl/
	sed -i "/snd_tvalid <= 1'b0;/d" $(FOURSTATE_FAILS_WORK)/rtl/$(FOURSTATE_CASE_FILE)
	! cmp -s $(filter %$(FOURSTATE_CASE_FILE),$(TOP_RTL)) $(FOURSTATE_FAILS_WORK)/rtl/$(FOURSTATE_CASE_FILE)
	$(call fourstate_list,$(FOURSTATE_FAILS_WORK),$(addprefix $(FOURSTATE_FAILS_WORK)/rtl/,$(notdir $(TOP_RTL))))
	status=0; ( $(call fourstate_run,$(FOURSTATE_FAILS_WORK)) ) || status=$$?; test $$status -ne 0
	grep -q 'FAIL unknown control output.*snd_tvalid x' $(FOURSTATE_FAILS_WORK)/run.log

# ============================================================================
# Antennas across the partitions' edges
# ============================================================================

# The partitions reach the top as abstracts without antenna values, so the
# router's antenna repair can't see a gate inside one that a top wire charges.
# The strict copy of the kit's deck judges the merged GDS instead; it takes
# about a quarter of an hour on the top. The GDS is read as it stands, since
# a rule for it would start a layout run.
antenna-strict:
	scripts/antenna_strict.sh $(DELIVERED_TOP)/6_final.gds sap_top $(BUILD)/antenna_strict

# A gate on a Metal1 plate whose diode joins only through Metal2: the kit's
# own deck passes it, the strict copy must fail it
antenna-strict-fails:
	rm -rf $(BUILD)/antenna_strict_fails && mkdir -p $(BUILD)/antenna_strict_fails
	klayout -zz -r tests/cases/antenna_bad.py -rd out_file=$(BUILD)/antenna_strict_fails/antenna_bad.gds
	status=0; scripts/antenna_strict.sh $(BUILD)/antenna_strict_fails/antenna_bad.gds antenna_bad \
	  $(BUILD)/antenna_strict_fails/run || status=$$?; test $$status -eq 1
	grep -q '<category>.Ant.b_Metal1.</category>' $(BUILD)/antenna_strict_fails/run/antenna.lyrdb
