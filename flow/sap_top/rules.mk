# ============================================================================
# rules.mk : partition abstract and the top's own stages
# ============================================================================

PARTITION         := sap_sector
PARTITION_RESULTS := $(BUILD)/$(PARTITION)
PARTITION_VIEWS   := $(PARTITION_RESULTS)/views
PARTITION_SDC     := constraints/$(PARTITION).sdc

# The partition's latest database from placement on, by the time it was
# written, so that a later stage left from an earlier run is not taken
PARTITION_STAGES  := 3_3_place 4_cts 5_route 6_final
PARTITION_DBS     := $(wildcard $(PARTITION_STAGES:%=$(PARTITION_RESULTS)/%.odb))
PARTITION_SOURCE  ?= $(if $(PARTITION_DBS),$(firstword $(shell ls -t $(PARTITION_DBS))))

# A routed partition's timing views take the parasitics of its final DEF
PARTITION_SPEF    := $(if $(filter %/6_final.odb,$(PARTITION_SOURCE)),$(PARTITION_RESULTS)/6_final.spef)

ABSTRACT_CORNERS  := slow typ fast
ABSTRACT_VIEWS    := $(PARTITION_VIEWS)/$(PARTITION).lef $(ABSTRACT_CORNERS:%=$(PARTITION_VIEWS)/$(PARTITION)_%.lib)

.PHONY: abstract

# $(call keep_if_changed,FILE): FILE.new replaces FILE only if it differs
define keep_if_changed
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ============================================================================
# Partition abstract
# ============================================================================

abstract: $(PARTITION_VIEWS)/views.txt

$(PARTITION_VIEWS)/views.txt: $(ABSTRACT_VIEWS)
	cd $(PARTITION_VIEWS) && sha256sum $(notdir $(ABSTRACT_VIEWS)) > views.txt.new
	$(call keep_if_changed,$@)

# While the partition's flow has no placed database, as during a new run of
# it, the views that there are stay
ifneq ($(PARTITION_SOURCE),)
$(PARTITION_VIEWS)/stamp: FORCE
	$(call stamp,$@,$(PARTITION_SOURCE) $(PARTITION_SDC) flow/sap_top/abstract.tcl flow/common/views.tcl $(VIEWS)/views.txt,$(PARTITION_SOURCE) $(TOOL_VERSIONS))
else
$(PARTITION_VIEWS)/stamp:
	@echo "$(PARTITION) has no placed database, and no views were made from one"; exit 1
endif

# The timing views are written without the port drivers, which would count
# a driving cell into every arc
$(PARTITION_VIEWS)/abstract.sdc: $(PARTITION_VIEWS)/stamp
	grep -v '^set_driving_cell' $(PARTITION_SDC) > $@

# Each view in a session of its own, so that no corner's delays leak into
# another's view
# $(call abstract_cmd,CORNER,OUTPUT)
define abstract_cmd
mkdir -p $(PARTITION_VIEWS)/logs
ABSTRACT_SOURCE=$(PARTITION_SOURCE) ABSTRACT_SDC=$(PARTITION_VIEWS)/abstract.sdc ABSTRACT_SPEF=$(PARTITION_SPEF) \
ABSTRACT_CORNER=$(1) ABSTRACT_OUTPUT=$(2) \
$(call pnr_cmd,flow/sap_top/abstract.tcl,$(PARTITION_VIEWS)/logs/$(notdir $(2)).log)
endef

$(PARTITION_VIEWS)/$(PARTITION).lef: $(PARTITION_VIEWS)/stamp $(PARTITION_VIEWS)/abstract.sdc
	$(call abstract_cmd,lef,$@)

$(PARTITION_VIEWS)/$(PARTITION)_%.lib: $(PARTITION_VIEWS)/stamp $(PARTITION_VIEWS)/abstract.sdc $(PARTITION_SPEF)
	$(call abstract_cmd,$*,$@)

# ============================================================================
# Flat timing
# ============================================================================

TOP_BLOCK      := sap_top
TOP_RESULTS    := $(DELIVERED_TOP)
PARTITION_LEFS := $(foreach m,$(MEMORIES),$(VIEWS)/lef/$(m).lef)

.PHONY: flat-timing

# Each level's final DEF extracted on its own by the sign-off's extractor,
# so that the partition's parasitics serve every copy, its timing views and
# the flat timing
# $(call extract_cmd,RESULTS,LEFS)
define extract_cmd
mkdir -p $(1)/logs
EXTRACT_SOURCE=$(1)/6_final.def EXTRACT_OUTPUT=$(1)/6_final.spef EXTRACT_LEFS='$(2)' \
openroad -no_init -no_splash -exit -threads $(THREADS) -log $(1)/logs/6_final.spef.log flow/sap_top/extract.tcl > /dev/null 2>&1 \
  || { tail -20 $(1)/logs/6_final.spef.log; exit 1; }
endef

$(PARTITION_RESULTS)/6_final.spef: $(PARTITION_RESULTS)/stamps/spef
	$(call extract_cmd,$(PARTITION_RESULTS),$(PARTITION_LEFS))

$(PARTITION_RESULTS)/stamps/spef: FORCE
	$(call stamp,$@,$(PARTITION_RESULTS)/6_final.def flow/sap_top/extract.tcl flow/common/views.tcl,$(TOOL_VERSIONS))

$(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/stamps/spef
	$(call extract_cmd,$(TOP_RESULTS),$(PARTITION_LEFS) $(PARTITION_VIEWS)/$(PARTITION).lef)

$(TOP_RESULTS)/stamps/spef: FORCE
	$(call stamp,$@,$(TOP_RESULTS)/6_final.def $(PARTITION_VIEWS)/$(PARTITION).lef flow/sap_top/extract.tcl flow/common/views.tcl,$(TOOL_VERSIONS))

# The top with its partitions as their netlists and parasitics, at the slow
# and fast corners of func
flat-timing: $(PARTITION_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.spef
	mkdir -p $(TOP_RESULTS)/reports $(TOP_RESULTS)/logs
	FLAT_TOP=$(TOP_BLOCK) FLAT_PARTITION=$(PARTITION) FLAT_SDC=constraints/$(TOP_BLOCK).sdc FLAT_MEMORY_VIEWS=$(VIEWS) \
	FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	FLAT_PARTITION_NETLIST=$(PARTITION_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(PARTITION_RESULTS)/6_final.spef \
	FLAT_REPORT=$(TOP_RESULTS)/reports/flat_timing.txt \
	$(call pnr_cmd,scripts/flat_timing.tcl,$(TOP_RESULTS)/logs/flat_timing.log)
	head -6 $(TOP_RESULTS)/reports/flat_timing.txt

# ============================================================================
# Top stages
# ============================================================================

ifeq ($(BLOCK),sap_top)

TOP_VIEWS := $(RESULTS)/views

# Synthesis takes the partition as a cell of its slow view
MEMORY_LIBS_SLOW += $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
MEMORY_LEFS      += $(PARTITION_VIEWS)/$(PARTITION).lef

# The layout steps read the memory views and the partition's abstract from
# one folder, under the corner names of the memory views
$(TOP_VIEWS)/views.txt: $(VIEWS)/views.txt $(PARTITION_VIEWS)/views.txt
	rm -rf $(TOP_VIEWS)/lef $(TOP_VIEWS)/lib
	mkdir -p $(TOP_VIEWS)/lef $(TOP_VIEWS)/lib
	cp $(VIEWS)/lef/*.lef $(PARTITION_VIEWS)/$(PARTITION).lef $(TOP_VIEWS)/lef/
	cp $(VIEWS)/lib/*.lib $(TOP_VIEWS)/lib/
	cp $(PARTITION_VIEWS)/$(PARTITION)_slow.lib $(TOP_VIEWS)/lib/$(PARTITION)_slow_1p08V_125C.lib
	cp $(PARTITION_VIEWS)/$(PARTITION)_typ.lib  $(TOP_VIEWS)/lib/$(PARTITION)_typ_1p20V_25C.lib
	cp $(PARTITION_VIEWS)/$(PARTITION)_fast.lib $(TOP_VIEWS)/lib/$(PARTITION)_fast_1p32V_m40C.lib
	cd $(TOP_VIEWS) && find lef lib -type f | sort | xargs sha256sum > views.txt.new
	$(call keep_if_changed,$@)

# A new abstract redoes every stage, whose stamps see only the memory views
$(addprefix $(RESULTS)/,1_synth.v 2_1_floorplan.odb 2_2_scan.odb 2_3_pdn.odb 3_1_global.odb 3_2_stitch.odb 3_place.def): $(TOP_VIEWS)/views.txt

# Port buffers and diodes at the partitions' pins ahead of the common
# routing steps
ROUTE_SCRIPT := flow/sap_top/route.tcl

# The partitions' layouts come from their own GDS, merged cell by cell so
# that no cell is drawn twice
STREAM_BLOCKS := $(PARTITION_RESULTS)/6_final.gds

# Distance from each core-domain port to its register
place: $(REPORTS)/3_place.ports.txt

$(REPORTS)/3_place.ports.txt: $(STAMPS)/ports
	$(call pnr_cmd,flow/sap_top/ports.tcl,$(LOGS)/3_4_ports.log)
	cat $@

$(STAMPS)/ports: $(RESULTS)/3_place.def FORCE
	$(call stamp,$@,$(RESULTS)/3_place.def $(COMMON) $(SDC_FUNC),$(PNR_WORDS))

endif
