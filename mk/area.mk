# ============================================================================
# area.mk : standard-cell area by unit and by class
# ============================================================================

.PHONY: size-units-fails

AREA_FAILS := $(BUILD)/area_fails

# The unit count and the flat netlist, each with a cell of unknown size
size-units-fails:
	rm -rf $(AREA_FAILS)/units && mkdir -p $(AREA_FAILS)/units
	python3 scripts/size_units.py tests/cases/units_tiny.txt --top area_tiny --lef $(CELL_LEF) --flat tests/cases/area_tiny.v
	sed 's/sg13g2_buf_2$$/sg13g2_buf_3/' tests/cases/units_tiny.txt > $(AREA_FAILS)/units/unknown_cell.txt
	status=0; python3 scripts/size_units.py $(AREA_FAILS)/units/unknown_cell.txt --top area_tiny --lef $(CELL_LEF) \
	  > $(AREA_FAILS)/units/unknown_cell.log 2>&1 || status=$$?; cat $(AREA_FAILS)/units/unknown_cell.log; test $$status -eq 1
	grep -q 'no area in the cell library for sg13g2_buf_3' $(AREA_FAILS)/units/unknown_cell.log
	sed 's/sg13g2_buf_2 _2_/sg13g2_buf_3 _2_/' tests/cases/area_tiny.v > $(AREA_FAILS)/units/unknown_cell.v
	status=0; python3 scripts/size_units.py tests/cases/units_tiny.txt --top area_tiny --lef $(CELL_LEF) \
	  --flat $(AREA_FAILS)/units/unknown_cell.v > $(AREA_FAILS)/units/unknown_flat.log 2>&1 || status=$$?; \
	  cat $(AREA_FAILS)/units/unknown_flat.log; test $$status -eq 1
	grep -q 'unknown_cell.v: no area in the cell library for sg13g2_buf_3' $(AREA_FAILS)/units/unknown_flat.log
