# ============================================================================
# eco.mk : functional ECO of release 1.1 on the released top
# ============================================================================

ECO_BLOCK   := sap_top_eco
ECO_RESULTS := $(BUILD)/$(ECO_BLOCK)
ECO_SOURCES := $(ECO_RESULTS)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb model tests/cases

.PHONY: eco-top eco-sources eco-synth eco-base-check eco-picture

# ============================================================================
# Patched sources
# ============================================================================

# The frozen sources are copied and the patches applied to the copy, so that
# rtl/, tb/ and the model keep release 1.0.1's bytes
eco-sources: $(ECO_SOURCES)/sources.txt

$(ECO_SOURCES)/sources.txt: $(ECO_RESULTS)/stamps/sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	cp -r tests/cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	cd $(ECO_SOURCES) && find . -type f ! -name sources.txt | sort | xargs sha256sum > sources.txt.new
	mv $(ECO_SOURCES)/sources.txt.new $@

$(ECO_RESULTS)/stamps/sources: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f)),$(ECO_PATCHES))

# ============================================================================
# Patched synthesis
# ============================================================================

# The patched RTL through the top's own synthesis, with its script and
# settings; this netlist is the reference of the ECO's equivalence proof
ECO_DESIGN := designs/sap_top_eco.json
ECO_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

eco-synth: $(ECO_SOURCES)/sources.txt
	test -n "$(ECO_RTL)"
	$(MAKE) synth BLOCK=sap_top RESULTS=$(ECO_RESULTS) DESIGN=designs/sap_top.json RTL="$(ECO_RTL)"

# ============================================================================
# Start database
# ============================================================================

# The ECO starts from the top as make rebuilds it for release 1.0.1. Its GDS,
# and the partition's GDS and LEF, must have the bytes of that release,
# which they have when both levels are built with THREADS=9.
ECO_BASE_MANIFEST := doc/handoff/manifest-1.0.1.txt
ECO_BASE_FILES    := sap_top.gds:$(BUILD)/sap_top/6_final.gds \
                     sap_sector.gds:$(BUILD)/sap_sector/6_final.gds \
                     sap_sector.lef:$(BUILD)/sap_sector/views/sap_sector.lef

eco-base-check:
	mkdir -p $(ECO_RESULTS)/reports
	for pair in $(ECO_BASE_FILES); do \
	  file=$${pair#*:}; \
	  test -f $$file || { echo "FAIL no $$file"; exit 1; }; \
	  printf '%s %s %s\n' $${pair%%:*} $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > $(ECO_RESULTS)/reports/base_manifest.txt
	python3 scripts/compare_manifests.py $(ECO_BASE_MANIFEST) $(ECO_RESULTS)/reports/base_manifest.txt \
	  $(foreach pair,$(ECO_BASE_FILES),--same $(firstword $(subst :, ,$(pair)))) | grep -v 'only in old' \
	  | tee $(ECO_RESULTS)/reports/base_check.txt
	grep -q '^PASS' $(ECO_RESULTS)/reports/base_check.txt

# ============================================================================
# Cones
# ============================================================================

ECO_LIBERTY := $(CELL_LIB_SLOW) $(MEMORY_LIBS_SLOW) $(BUILD)/sap_sector/views/sap_sector_slow.lib

$(ECO_RESULTS)/eco_cones.tcl: $(ECO_RESULTS)/stamps/cones
	mkdir -p $(ECO_RESULTS)/reports
	python3 scripts/eco_cones.py --base $(BUILD)/sap_top/1_synth.v --patched $(ECO_RESULTS)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_RESULTS)/reports/eco_cones.txt

$(ECO_RESULTS)/stamps/cones: FORCE
	$(call stamp,$@,$(BUILD)/sap_top/1_synth.v $(ECO_RESULTS)/1_synth.v scripts/eco_cones.py $(ECO_LIBERTY),)

# ============================================================================
# Layout
# ============================================================================

# The patched synthesis runs the common rules in the ECO's folder, which
# then must not meet these
ifneq ($(RESULTS),$(ECO_RESULTS))

# The ECO's own steps, in the top's settings. The variables of the layout
# command are set for these targets alone, so that no prerequisite takes them.
ECO_SETTINGS := flow/common/setup.tcl flow/common/checks.tcl tools/tools.mk $(wildcard flow/sap_top/*.tcl) \
                $(wildcard flow/sap_top_eco/*.tcl) constraints/sap_top.sdc
ECO_WORDS    := $(TOOL_VERSIONS) threads $(THREADS)
ECO_TARGETS  := $(ECO_RESULTS)/6_2_route.odb $(ECO_RESULTS)/6_final.def

$(ECO_TARGETS): private BLOCK   := sap_top
$(ECO_TARGETS): private RESULTS := $(ECO_RESULTS)
$(ECO_TARGETS): private REPORTS := $(ECO_RESULTS)/reports

# Edit, placement and routing in one session, since incremental routing
# follows the edits as they are made
$(ECO_RESULTS)/6_2_route.odb: $(ECO_RESULTS)/stamps/route
	mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	ECO_START=$(BUILD)/sap_top/6_final.odb ECO_CONES=$(ECO_RESULTS)/eco_cones.tcl \
	$(call pnr_cmd,flow/sap_top_eco/edit.tcl,$(ECO_RESULTS)/logs/6_1_edit.log)

$(ECO_RESULTS)/stamps/route: $(ECO_RESULTS)/eco_cones.tcl FORCE
	$(call stamp,$@,$(BUILD)/sap_top/6_final.odb $(ECO_RESULTS)/eco_cones.tcl $(ECO_SETTINGS),$(ECO_WORDS))

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/stamps/final
	$(call pnr_cmd,flow/sap_top_eco/finish.tcl,$(ECO_RESULTS)/logs/6_final.log)
	$(call sdc_match_cmd,$(ECO_RESULTS)/logs/6_final.log)
	python3 scripts/withdrawn_count.py $@ | tee $(ECO_RESULTS)/reports/6_final.withdrawn.txt

$(ECO_RESULTS)/stamps/final: $(ECO_RESULTS)/6_2_route.odb FORCE
	$(call stamp,$@,$(ECO_RESULTS)/6_2_route.odb $(ECO_SETTINGS),$(ECO_WORDS))

# The partitions' layouts merged as for the base top
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/stamps/stream
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MEMORY_LEFS) $(BUILD)/sap_sector/views/sap_sector.lef,<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM)/sg13g2.lyt > $(ECO_RESULTS)/6_final.lyt
	klayout -zz -rd design_name=sap_top -rd in_def=$(ECO_RESULTS)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(ECO_RESULTS)/6_final.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd cell_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(MEMORY_GDS)" -rd block_files=$(BUILD)/sap_sector/6_final.gds \
	  -rd allow_empty='RM_IHPSG13_1P_BITKIT_16x2_.*' \
	  -r flow/common/stream.py > $(ECO_RESULTS)/logs/6_final.gds.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/6_final.gds.log; exit 1; }

$(ECO_RESULTS)/stamps/stream: $(ECO_RESULTS)/6_final.def FORCE
	$(call stamp,$@,$(ECO_RESULTS)/6_final.def $(BUILD)/sap_sector/6_final.gds $(MEMORY_GDS) flow/common/stream.py,)

endif

# The whole ECO from the released top: the base is rebuilt or found as
# built, held to release 1.0.1, and the ECO follows
eco-top:
	$(MAKE) final BLOCK=sap_top
	$(MAKE) eco-base-check
	$(MAKE) eco-synth
	$(MAKE) $(ECO_RESULTS)/6_final.gds

# ============================================================================
# Picture
# ============================================================================

# The top after the ECO, whole and around the ECO's cells, which are marked:
# the new cone gates, the new registers and the fanout buffers
eco-picture: $(ECO_RESULTS)/6_final.def
	mkdir -p $(FIGURES)
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^    - \(eco_[^ ]*\|u_handover[^ ]*_fit\$$_DFF_P_\) .*/\1/p' $(ECO_RESULTS)/6_final.def > $(ECO_RESULTS)/reports/eco_cells.txt
	test -s $(ECO_RESULTS)/reports/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(MEMORY_LEFS) $(BUILD)/sap_sector/views/sap_sector.lef' \
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_CELLS="$$(cat $(ECO_RESULTS)/reports/eco_cells.txt)" \
	PICTURE_WIDTH=800 PICTURE_PNG=$(FIGURES)/sap_top_eco.png PICTURE_REGION_PNG=$(FIGURES)/sap_top_eco_region.png \
	openroad -gui -no_splash -no_init -exit -threads $(THREADS) scripts/eco_picture.tcl < /dev/null \
	  > $(ECO_RESULTS)/logs/eco_picture.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/eco_picture.log; exit 1; }
	grep 'cells marked' $(ECO_RESULTS)/logs/eco_picture.log
	test -s $(FIGURES)/sap_top_eco.png -a -s $(FIGURES)/sap_top_eco_region.png
