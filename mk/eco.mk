# ============================================================================
# eco.mk : functional ECO of release 1.1 on the released top
# ============================================================================

ECO_BLOCK   := sap_top_eco
ECO_RESULTS := $(BUILD)/$(ECO_BLOCK)
ECO_SOURCES := $(ECO_RESULTS)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb model tests/cases

.PHONY: eco-sources eco-synth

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
ECO_RTL := $(foreach file,$(call design,json.load(open(sys.argv[1]))["files"]),$(ECO_SOURCES)/$(file))

eco-synth: $(ECO_SOURCES)/sources.txt
	$(MAKE) synth BLOCK=sap_top RESULTS=$(ECO_RESULTS) DESIGN=designs/sap_top.json RTL="$(ECO_RTL)"
