# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
HANDOFF_RECORD := doc/handoff
HANDOFF_LEVELS := sap_sector sap_top

# Timing corners and the RC of their parasitics, paired as in the sign-off
HANDOFF_CORNERS := slow:max typ:nom fast:min

corner_of = $(word 1,$(subst :, ,$(1)))
rc_of     = $(word 2,$(subst :, ,$(1)))

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb v gds,$(BUILD)/$(level)/6_final.$(kind)))
HANDOFF_FILES  := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v \
                  $(foreach pair,$(HANDOFF_CORNERS),$(level)_$(call corner_of,$(pair)).lib) \
                  $(foreach pair,$(HANDOFF_CORNERS),$(level)_rc$(call rc_of,$(pair)).spef) \
                  $(level).sdc $(level)_shift.sdc $(level)_chains.txt)

.PHONY: handoff handoff-record handoff-chains-fails

# ============================================================================
# Views
# ============================================================================

# $(call handoff_session,LEVEL,VIEWS,CORNER,OUTPUT,LOG[,SPEF])
define handoff_session
HANDOFF_BLOCK=$(1) HANDOFF_SOURCE=$(HANDOFF_WORK)/$(1)/6_final.odb HANDOFF_VIEWS=$(2) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/timing.sdc \
HANDOFF_CORNER=$(3) HANDOFF_OUTPUT=$(4) $(if $(6),HANDOFF_SPEF=$(6)) \
$(call pnr_cmd,flow/common/handoff.tcl,$(HANDOFF_WORK)/logs/$(5).log)
endef

# One extraction for the SPEF of every RC, then one corner a session, so that
# no timing view takes another corner's delays
# $(call handoff_timing,LEVEL,VIEWS)
define handoff_timing
$(call handoff_session,$(1),$(2),spef,$(HANDOFF)/$(1)_rc%.spef,$(1)_spef)
$(foreach pair,$(HANDOFF_CORNERS),$(call handoff_session,$(1),$(2),$(call corner_of,$(pair)),$(HANDOFF)/$(1)_$(call corner_of,$(pair)).lib,$(1)_$(call corner_of,$(pair)),$(HANDOFF)/$(1)_rc$(call rc_of,$(pair)).spef)
)
endef

# Netlist, layout, database and constraints of a level. The database is
# copied first, since a flow run may rewrite it meanwhile. The timing views
# are written without the port drivers, which would count a driving cell
# into every arc.
# $(call handoff_level,LEVEL)
define handoff_level
mkdir -p $(HANDOFF_WORK)/$(1)
cp $(BUILD)/$(1)/6_final.odb $(HANDOFF_WORK)/$(1)/
cp $(BUILD)/$(1)/6_final.gds $(HANDOFF)/$(1).gds
cp $(BUILD)/$(1)/6_final.v   $(HANDOFF)/$(1).v
cp constraints/$(1).sdc constraints/$(1)_shift.sdc $(HANDOFF)/
grep -v '^set_driving_cell' constraints/$(1).sdc > $(HANDOFF_WORK)/$(1)/timing.sdc
endef

handoff: views
	for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "FAIL no $$file; both levels must be built first"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs

	@echo "=== sap_sector"
	$(call handoff_level,sap_sector)

# The partition's LEF is cut out as for the top's abstract, so that the top's
# wires reach its pins
	ABSTRACT_SOURCE=$(HANDOFF_WORK)/sap_sector/6_final.odb ABSTRACT_SDC=$(HANDOFF_WORK)/sap_sector/timing.sdc \
	ABSTRACT_CORNER=lef ABSTRACT_OUTPUT=$(HANDOFF)/sap_sector.lef \
	$(call pnr_cmd,flow/sap_top/abstract.tcl,$(HANDOFF_WORK)/logs/sap_sector_lef.log)
	$(call handoff_timing,sap_sector,$(VIEWS))
	python3 scripts/scan_chains.py --netlist $(HANDOFF)/sap_sector.v --lef $(CELL_LEF) $(VIEWS)/lef/*.lef \
	  --output $(HANDOFF)/sap_sector_chains.txt

	@echo "=== sap_top"
	$(call handoff_level,sap_top)
	mkdir -p $(HANDOFF_WORK)/sap_top/views/lef $(HANDOFF_WORK)/sap_top/views/lib
	cp $(VIEWS)/lef/*.lef $(HANDOFF)/sap_sector.lef $(HANDOFF_WORK)/sap_top/views/lef/
	cp $(VIEWS)/lib/*.lib $(HANDOFF_WORK)/sap_top/views/lib/
	for corner in $(CORNERS); do cp $(HANDOFF)/sap_sector_$${corner%%_*}.lib $(HANDOFF_WORK)/sap_top/views/lib/sap_sector_$$corner.lib; done
	$(call handoff_session,sap_top,$(HANDOFF_WORK)/sap_top/views,lef,$(HANDOFF)/sap_top.lef,sap_top_lef)
	$(call handoff_timing,sap_top,$(HANDOFF_WORK)/sap_top/views)
	python3 scripts/scan_chains.py --netlist $(HANDOFF)/sap_top.v --lef $(CELL_LEF) $(VIEWS)/lef/*.lef $(HANDOFF)/sap_sector.lef \
	  --block sap_sector=$(HANDOFF)/sap_sector_chains.txt --output $(HANDOFF)/sap_top_chains.txt

	@echo "=== manifest"
	cd $(HANDOFF) && { printf '%-24s %10s  %s\n' file bytes sha256; for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "FAIL $$file missing or empty" >&2; exit 1; }; \
	  printf '%-24s %10s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done; } > MANIFEST
	cat $(HANDOFF)/MANIFEST

# ============================================================================
# Committed copies
# ============================================================================

handoff-record:
	for file in MANIFEST $(HANDOFF_LEVELS:%=%_chains.txt); do test -f $(HANDOFF)/$$file || { echo "FAIL no $(HANDOFF)/$$file; run make handoff first"; exit 1; }; done
	mkdir -p $(HANDOFF_RECORD)
	{ echo "# Written by make handoff-record from $(HANDOFF)/MANIFEST"; cat $(HANDOFF)/MANIFEST; } > $(HANDOFF_RECORD)/manifest.txt
	for level in $(HANDOFF_LEVELS); do \
	  { echo "# Written by make handoff-record from $(HANDOFF)/$${level}_chains.txt"; cat $(HANDOFF)/$${level}_chains.txt; } > $(HANDOFF_RECORD)/$${level}_chains.txt; \
	done

# ============================================================================
# Failing case
# ============================================================================

# The second chain of the case is cut between its flops, so the table must
# not be written, and the first chain must still be traced
handoff-chains-fails:
	rm -f $(BUILD)/scan_chains_broken.table
	status=0; python3 scripts/scan_chains.py --netlist tests/cases/scan_chains_broken.v --lef $(CELL_LEF) \
	  --output $(BUILD)/scan_chains_broken.table > $(BUILD)/scan_chains_broken.txt || status=$$?; test $$status -eq 1
	cat $(BUILD)/scan_chains_broken.txt
	grep -q '^FAIL chain 1: breaks after cut' $(BUILD)/scan_chains_broken.txt
	grep -q '^FAIL 1 of 4 scan flops on no chain' $(BUILD)/scan_chains_broken.txt
	! grep '^FAIL chain 0' $(BUILD)/scan_chains_broken.txt
	test ! -e $(BUILD)/scan_chains_broken.table
