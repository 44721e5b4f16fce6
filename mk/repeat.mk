# ============================================================================
# repeat.mk : hand-off rebuilt and compared with its records
# ============================================================================

HANDOFF_REPEAT   := $(BUILD)/handoff_repeat
HANDOFF_LAYOUTS  := --same '*.gds' --same '*.lef' --same '*.v'
COMPARE_MANIFEST := python3 scripts/compare_manifests.py

.PHONY: handoff-repeat handoff-compare handoff-compare-fails

# A second hand-off from the same databases must give every file the same
# bytes as the first
handoff-repeat:
	test -f $(HANDOFF)/MANIFEST || { echo "FAIL no $(HANDOFF)/MANIFEST; run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_REPEAT)
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_REPEAT) HANDOFF_WORK=$(HANDOFF_REPEAT)_work > $(BUILD)/handoff_repeat.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_repeat.log; exit 1; }
	$(COMPARE_MANIFEST) $(HANDOFF)/MANIFEST $(HANDOFF_REPEAT)/MANIFEST | tee $(HANDOFF_REPEAT)/compare.txt

# The layouts and netlists must be those of the committed manifest, the
# record of the last release; the other views are listed
handoff-compare:
	test -f $(HANDOFF)/MANIFEST || { echo "FAIL no $(HANDOFF)/MANIFEST; run make handoff first"; exit 1; }
	$(COMPARE_MANIFEST) $(HANDOFF_RECORD)/manifest.txt $(HANDOFF)/MANIFEST $(HANDOFF_LAYOUTS) | tee $(HANDOFF)/compare.txt

# A changed GDS and a missing LEF must fail, a changed Liberty alone must not
handoff-compare-fails:
	mkdir -p $(BUILD)
	status=0; $(COMPARE_MANIFEST) tests/cases/manifest_old.txt tests/cases/manifest_new.txt $(HANDOFF_LAYOUTS) \
	  > $(BUILD)/manifest_compare_bad.txt || status=$$?; test $$status -eq 1
	cat $(BUILD)/manifest_compare_bad.txt
	grep -q '^block.gds .* different  FAIL$$' $(BUILD)/manifest_compare_bad.txt
	grep -q '^block.lef .* only in old  FAIL$$' $(BUILD)/manifest_compare_bad.txt
	grep -q '^block_slow.lib .* different$$' $(BUILD)/manifest_compare_bad.txt
	grep -q '^FAIL 2 of 3 files' $(BUILD)/manifest_compare_bad.txt
