# ============================================================================
# repeat.mk : hand-off rebuilt and compared with its records
# ============================================================================

HANDOFF_REPEAT   := $(BUILD)/handoff_repeat
HANDOFF_LAYOUTS  := --same '*.gds' --same '*.lef' --same '*.v'
COMPARE_MANIFEST := python3 scripts/compare_manifests.py

# The last release's manifest, the files that must have its bytes, and the
# reason for each file that may differ from it
HANDOFF_BASELINE  := $(HANDOFF_RECORD)/manifest-2.0.txt
HANDOFF_UNCHANGED :=
HANDOFF_CHANGES   := $(HANDOFF_RECORD)/changes-2.0.1.txt

.PHONY: handoff-repeat handoff-compare handoff-compare-fails

# A second hand-off from the same databases must give every file the same
# bytes as the first
handoff-repeat:
	test -f $(HANDOFF)/MANIFEST || { echo "FAIL no $(HANDOFF)/MANIFEST; run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_REPEAT)
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_REPEAT) HANDOFF_WORK=$(HANDOFF_REPEAT)_work > $(BUILD)/handoff_repeat.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_repeat.log; exit 1; }
	$(COMPARE_MANIFEST) $(HANDOFF)/MANIFEST $(HANDOFF_REPEAT)/MANIFEST | tee $(HANDOFF_REPEAT)/compare.txt

# Files that must keep the last release's bytes are named with --same, and
# every other file that differs must have its reason in the table
handoff-compare:
	test -f $(HANDOFF)/MANIFEST || { echo "FAIL no $(HANDOFF)/MANIFEST; run make handoff first"; exit 1; }
	$(COMPARE_MANIFEST) $(HANDOFF_BASELINE) $(HANDOFF)/MANIFEST $(HANDOFF_UNCHANGED) --reasons $(HANDOFF_CHANGES) \
	  | tee $(HANDOFF)/compare.txt

# A changed GDS and a missing LEF must fail, a changed Liberty alone must not.
# With a table of reasons, a changed Liberty that has none must fail, and so
# must an equal netlist that has one.
handoff-compare-fails:
	mkdir -p $(BUILD)
	status=0; $(COMPARE_MANIFEST) tests/cases/manifest_old.txt tests/cases/manifest_new.txt $(HANDOFF_LAYOUTS) \
	  > $(BUILD)/manifest_compare_bad.txt || status=$$?; test $$status -eq 1
	cat $(BUILD)/manifest_compare_bad.txt
	grep -q '^block.gds .* different  FAIL$$' $(BUILD)/manifest_compare_bad.txt
	grep -q '^block.lef .* only in old  FAIL$$' $(BUILD)/manifest_compare_bad.txt
	grep -q '^block_slow.lib .* different$$' $(BUILD)/manifest_compare_bad.txt
	grep -q '^FAIL 2 of 3 files' $(BUILD)/manifest_compare_bad.txt
	status=0; $(COMPARE_MANIFEST) tests/cases/manifest_old.txt tests/cases/manifest_new.txt --reasons tests/cases/manifest_reasons.txt \
	  > $(BUILD)/manifest_reasons_bad.txt || status=$$?; test $$status -eq 1
	cat $(BUILD)/manifest_reasons_bad.txt
	grep -q '^block.gds .* different: ' $(BUILD)/manifest_reasons_bad.txt
	grep -q '^block.lef .* only in old: ' $(BUILD)/manifest_reasons_bad.txt
	grep -q '^block_slow.lib .* different  FAIL no reason given$$' $(BUILD)/manifest_reasons_bad.txt
	grep -q '^block.v .* equal  FAIL equal, yet given a reason$$' $(BUILD)/manifest_reasons_bad.txt
	grep -q '^FAIL 1 of 3 files that differ have no reason' $(BUILD)/manifest_reasons_bad.txt
