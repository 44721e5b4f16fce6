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

# The folder of a level's final views. The chip takes the delivered top by
# the name sap_top, whatever its folder.
handoff_results = $(if $(filter sap_top,$(1)),$(DELIVERED_TOP),$(BUILD)/$(1))

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb def v gds,$(call handoff_results,$(level))/6_final.$(kind)))
HANDOFF_FILES  := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v \
                  $(foreach pair,$(HANDOFF_CORNERS),$(level)_$(call corner_of,$(pair)).lib) \
                  $(foreach pair,$(HANDOFF_CORNERS),$(level)_rc$(call rc_of,$(pair)).spef) \
                  $(foreach pair,$(HANDOFF_CORNERS),$(level)_$(call corner_of,$(pair)).sdc) \
                  $(foreach pair,$(HANDOFF_CORNERS),$(level)_shift_$(call corner_of,$(pair)).sdc) $(level)_chains.txt)

.PHONY: handoff handoff-record handoff-chains-fails handoff-sdc-check handoff-sdc-fails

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
# no timing view takes another corner's delays. The parasitics are extracted
# from the DEF by OpenROAD, the sign-off's extractor: the router's own
# extraction gave the partition's worst setup path 70 ps less slack than the
# sign-off.
# $(call handoff_timing,LEVEL,VIEWS)
define handoff_timing
HANDOFF_DEF=$(HANDOFF_WORK)/$(1)/6_final.def HANDOFF_LEFS="$$(ls $(2)/lef/*.lef | tr '\n' ' ')" HANDOFF_OUTPUT=$(HANDOFF)/$(1)_rc%.spef \
openroad -no_init -no_splash -exit -threads $(THREADS) -log $(HANDOFF_WORK)/logs/$(1)_spef.log flow/common/handoff_spef.tcl > /dev/null 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/logs/$(1)_spef.log; exit 1; }
$(foreach pair,$(HANDOFF_CORNERS),$(call handoff_session,$(1),$(2),$(call corner_of,$(pair)),$(HANDOFF)/$(1)_$(call corner_of,$(pair)).lib,$(1)_$(call corner_of,$(pair)),$(HANDOFF)/$(1)_rc$(call rc_of,$(pair)).spef)
)
endef

# Netlist, layout, databases and constraints of a level. The databases are
# copied first, since a flow run may rewrite them meanwhile. The timing views
# are written without the port drivers, which would count a driving cell
# into every arc.
# $(call handoff_level,LEVEL)
define handoff_level
mkdir -p $(HANDOFF_WORK)/$(1)
cp $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.def $(HANDOFF_WORK)/$(1)/
cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1).gds
cp $(call handoff_results,$(1))/6_final.v   $(HANDOFF)/$(1).v
grep -v '^set_driving_cell' constraints/$(1).sdc > $(HANDOFF_WORK)/$(1)/timing.sdc
endef

# ============================================================================
# Constraints
# ============================================================================

# The views that a level's constraint sessions read. The top takes its
# partitions by their hand-off views.
HANDOFF_SDC_PARTITION := --lef $(HANDOFF)/sap_sector.lef $(foreach pair,$(HANDOFF_CORNERS),--lib $(call corner_of,$(pair))=$(HANDOFF)/sap_sector_$(call corner_of,$(pair)).lib)

# $(call handoff_sdc_views,LEVEL)
define handoff_sdc_views
--top $(1) --netlist $(HANDOFF)/$(1).v --memory-libs $(VIEWS)/lib --lef $(wildcard $(VIEWS)/lef/*.lef) \
$(foreach pair,$(HANDOFF_CORNERS),--spef $(call corner_of,$(pair))=$(HANDOFF)/$(1)_rc$(call rc_of,$(pair)).spef) \
$(if $(filter sap_top,$(1)),$(HANDOFF_SDC_PARTITION))
endef

# Each mode's file at each corner in standard commands, with the reference
# pins of the sign-off's SDC script resolved on the final netlist and that
# corner's parasitics. The script picks the register nearest the mean clock
# arrival, which differs by corner, and the sign-off reads a file in one
# session a corner; one file for all corners moved the top's worst setup by
# 12 ps. The sign-off's timer resolves them, since the router's session takes
# the script's reduced half, which chose another register on the partition.
# $(call handoff_sdc,LEVEL)
define handoff_sdc
python3 scripts/handoff_sdc.py write $(call handoff_sdc_views,$(1)) \
  --sdc constraints/$(1).sdc $(HANDOFF)/$(1)_%.sdc --sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)_shift_%.sdc \
  --log-prefix $(HANDOFF_WORK)/logs/ --jobs $(THREADS)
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
	$(call handoff_sdc,sap_sector)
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
	$(call handoff_sdc,sap_top)
	python3 scripts/scan_chains.py --netlist $(HANDOFF)/sap_top.v --lef $(CELL_LEF) $(VIEWS)/lef/*.lef $(HANDOFF)/sap_sector.lef \
	  --block sap_sector=$(HANDOFF)/sap_sector_chains.txt --output $(HANDOFF)/sap_top_chains.txt

	@echo "=== constraints"
	$(MAKE) handoff-sdc-check

	@echo "=== manifest"
	cd $(HANDOFF) && { printf '%-24s %10s  %s\n' file bytes sha256; for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "FAIL $$file missing or empty" >&2; exit 1; }; \
	  printf '%-24s %10s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done; } > MANIFEST
	cat $(HANDOFF)/MANIFEST

# Each delivered file against the project's on the same netlist and
# parasitics, setup and hold at its corner
handoff-sdc-check:
	for level in $(HANDOFF_LEVELS); do \
	  for file in $$level.v $(foreach pair,$(HANDOFF_CORNERS),$${level}_$(call corner_of,$(pair)).sdc $${level}_shift_$(call corner_of,$(pair)).sdc); do \
	    test -f $(HANDOFF)/$$file || { echo "FAIL no $(HANDOFF)/$$file; run make handoff first"; exit 1; }; \
	  done; \
	done
	mkdir -p $(HANDOFF_WORK)/sdc_check
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),echo "=== $(level)"; python3 scripts/handoff_sdc.py check --level $(level) $(call handoff_sdc_views,$(level)) \
	  --mode func $(HANDOFF)/$(level)_%.sdc constraints/$(level).sdc --mode shift $(HANDOFF)/$(level)_shift_%.sdc constraints/$(level)_shift.sdc \
	  --work $(HANDOFF_WORK)/sdc_check --report $(HANDOFF_WORK)/$(level)_sdc_check.txt --jobs $(THREADS) || status=1;) \
	exit $$status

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

# The second chain of the case is cut between its flops and the third inside
# its segment, so the table must not be written, and the first chain must
# still be traced through its segment
handoff-chains-fails:
	rm -f $(BUILD)/scan_chains_broken.table
	status=0; python3 scripts/scan_chains.py --netlist tests/cases/scan_chains_broken.v --lef $(CELL_LEF) \
	  --output $(BUILD)/scan_chains_broken.table > $(BUILD)/scan_chains_broken.txt || status=$$?; test $$status -eq 1
	cat $(BUILD)/scan_chains_broken.txt
	grep -q '^FAIL chain 1: breaks after cut' $(BUILD)/scan_chains_broken.txt
	grep -q '^FAIL chain 2: breaks after body' $(BUILD)/scan_chains_broken.txt
	grep -q '^FAIL 2 of 8 flops on no chain' $(BUILD)/scan_chains_broken.txt
	! grep '^FAIL chain 0' $(BUILD)/scan_chains_broken.txt
	test ! -e $(BUILD)/scan_chains_broken.table

# The case's own constraints, written and checked, must pass. A hand-off
# file that sources a script, and one that names a pin the netlist lacks,
# must fail.
HANDOFF_SDC_FAILS := $(BUILD)/handoff_sdc_fails
HANDOFF_SDC_CASE  := --top handoff_sdc_tiny --netlist tests/cases/handoff_sdc_tiny.v \
                     $(foreach corner,slow typ fast,--spef $(corner)=tests/cases/handoff_sdc_tiny.spef)

# $(call handoff_sdc_case,HANDOFF_SDC,OUTPUT)
define handoff_sdc_case
python3 scripts/handoff_sdc.py check --level case $(HANDOFF_SDC_CASE) --mode func $(1) tests/cases/handoff_sdc_tiny.sdc \
  --work $(HANDOFF_SDC_FAILS) --jobs $(THREADS) > $(2)
endef

handoff-sdc-fails:
	rm -rf $(HANDOFF_SDC_FAILS) && mkdir -p $(HANDOFF_SDC_FAILS)
	python3 scripts/handoff_sdc.py write $(HANDOFF_SDC_CASE) --sdc tests/cases/handoff_sdc_tiny.sdc $(HANDOFF_SDC_FAILS)/handoff_sdc_tiny_%.sdc \
	  --log-prefix $(HANDOFF_SDC_FAILS)/ --jobs 1
	$(call handoff_sdc_case,$(HANDOFF_SDC_FAILS)/handoff_sdc_tiny_%.sdc,$(HANDOFF_SDC_FAILS)/written.txt) || { cat $(HANDOFF_SDC_FAILS)/written.txt; exit 1; }
	tail -1 $(HANDOFF_SDC_FAILS)/written.txt
	status=0; $(call handoff_sdc_case,tests/cases/handoff_sdc_source.sdc,$(HANDOFF_SDC_FAILS)/source.txt) || status=$$?; test $$status -eq 1
	grep '^FAIL case func: handoff_sdc_source.sdc:5 sources a file' $(HANDOFF_SDC_FAILS)/source.txt
	status=0; $(call handoff_sdc_case,tests/cases/handoff_sdc_missing_pin.sdc,$(HANDOFF_SDC_FAILS)/missing_pin.txt) || status=$$?; test $$status -eq 1
	grep "^FAIL case func handoff_slow: .*pin 'second_stage/CLK' not found" $(HANDOFF_SDC_FAILS)/missing_pin.txt
