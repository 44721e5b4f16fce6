# ============================================================================
# withdrawn.mk : withdrawn memory shape in both levels' GDS
# ============================================================================

.PHONY: withdrawn-gds withdrawn-gds-fails

WITHDRAWN_GDS       := $(BUILD)/sap_sector/6_final.gds $(DELIVERED_TOP)/6_final.gds
WITHDRAWN_GDS_FAILS := $(BUILD)/withdrawn_gds_fails

# The GDS files are read as they stand, since a rule for them would start a
# layout run. A missing or half-written file fails the count.
withdrawn-gds:
	python3 scripts/withdrawn_count.py $(WITHDRAWN_GDS)

# One structure and one reference of the withdrawn name must fail with 1,
# and the same file cut short must fail with 2
withdrawn-gds-fails:
	rm -rf $(WITHDRAWN_GDS_FAILS) && mkdir -p $(WITHDRAWN_GDS_FAILS)
	python3 tests/cases/withdrawn_gds_bad.py $(WITHDRAWN_GDS_FAILS)/withdrawn_bad.gds
	status=0; python3 scripts/withdrawn_count.py $(WITHDRAWN_GDS_FAILS)/withdrawn_bad.gds \
	  > $(WITHDRAWN_GDS_FAILS)/withdrawn_bad.txt || status=$$?; cat $(WITHDRAWN_GDS_FAILS)/withdrawn_bad.txt; test $$status -eq 1
	grep -q ': 1 structures and 1 references of ' $(WITHDRAWN_GDS_FAILS)/withdrawn_bad.txt
	head -c 200 $(WITHDRAWN_GDS_FAILS)/withdrawn_bad.gds > $(WITHDRAWN_GDS_FAILS)/truncated.gds
	status=0; python3 scripts/withdrawn_count.py $(WITHDRAWN_GDS_FAILS)/truncated.gds || status=$$?; test $$status -eq 2
