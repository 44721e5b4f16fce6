# ============================================================================
# tools.mk : the tool behind each flow step and its command line
# ============================================================================

comma := ,
space := $(subst ,, )

SYNTH := gatesyn
PNR   := laypnr
EQUIV := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# ============================================================================
# Synthesis
# ============================================================================

# $(call synth_cmd,LOG)
define synth_cmd
SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL)' SYNTH_SDC='$(SDC_FUNC)' SYNTH_SDC_DIR=/opt/signoff \
SYNTH_LIBS='$(CELL_LIB_SLOW) $(MEMORY_LIBS_SLOW)' SYNTH_TECH_LEF='$(TECH_LEF)' \
SYNTH_LEFS='$(CELL_LEF) $(MEMORY_LEFS)' SYNTH_THREADS=$(THREADS) \
SYNTH_RESULTS=$(RESULTS) SYNTH_REPORTS=$(REPORTS) \
$(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# Cells by unit, from a run that keeps the hierarchy
# $(call synth_units_cmd,REPORT,LOG)
define synth_units_cmd
SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL)' SYNTH_SDC='$(SDC_FUNC)' SYNTH_SDC_DIR=/opt/signoff \
SYNTH_LIBS='$(CELL_LIB_SLOW) $(MEMORY_LIBS_SLOW)' SYNTH_TECH_LEF='$(TECH_LEF)' \
SYNTH_LEFS='$(CELL_LEF) $(MEMORY_LEFS)' SYNTH_THREADS=$(THREADS) SYNTH_UNITS_REPORT=$(1) \
$(SYNTH) tools/synth_units.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# ============================================================================
# Layout
# ============================================================================

# $(call pnr_cmd,SCRIPT,LOG)
define pnr_cmd
FLOW_BLOCK=$(BLOCK) FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) FLOW_VIEWS=$(VIEWS) \
$(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -20 $(2); exit 1; }
endef

# Messages by which a layout log shows a constraint that matched nothing
# $(call sdc_match_cmd,LOG)
define sdc_match_cmd
! grep -E "STA-[0-9]+.*(not found|does nothing)|SDC-002\] [^ ]+\.sdc" $(1)
endef

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one below. Scan is held off,
# and the scan outputs, which the RTL ties low, are taken off both sides.
# $(call equiv_cmd,NETLIST,FOLDER)
define equiv_cmd
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH) ref --top $(TOP) --threads $(THREADS) --lib $(CELL_LIB_SLOW) $(foreach lib,$(MEMORY_LIBS_SLOW),--lib $(lib)) \
  --remove-port $(SCAN_OUT) -o $(2)/in/ref.v $(RTL) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 scripts/drop_ports.py $(1) $(2)/in/net.v $(SCAN_OUT)
cp -r $(RESULTS)/1_synth.stages $(2)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(MEMORY_LIBS_SLOW),'$(abspath $(lib))'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS),'$(clock)'))]" \
  $(if $(word 2,$(CLOCKS)),"control_rule: off") \
  "constants: {$(SCAN_ENABLE): 0, $(TEST_MODE): 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: report.json" > $(2)/job.yaml
cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
endef

# ============================================================================
# Simulation
# ============================================================================

SIM := poppy

# Runs in four states from X, and exits 1 on $error or a failed assertion
# $(call sim_cmd,FILE_LIST,TOP,SEED,LOG)
define sim_cmd
$(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) > $(4) 2>&1
endef

# A cell netlist runs on the kit's models without their specify blocks
# $(call sim_netlist_cmd,FILE_LIST,TOP,SEED,LOG)
define sim_netlist_cmd
$(call sim_cmd,$(1) -nospecify,$(2),$(3),$(4))
endef
