# ============================================================================
# area.mk : standard-cell area by unit and by class
# ============================================================================

.PHONY: area-classes area-classes-fails size-units-fails

AREA_RESULTS := $(BUILD)/sap_sector
AREA_FAILS   := $(BUILD)/area_fails
AREA_LEFS    := $(CELL_LEF) $(MEMORY_LEFS)

# A sign-off report.json of the same layout, whose cell area and count the
# classes must then add up to
AREA_SIGNOFF ?=

AREA_CLASSES = python3 scripts/area_classes.py --lef $(AREA_LEFS)

# The layout is read as it stands, since a rule for it would start a layout
# run. A missing file fails.
area-classes: $(VIEWS)/views.txt
	mkdir -p $(AREA_RESULTS)/reports
	$(AREA_CLASSES) --def $(AREA_RESULTS)/6_final.def --synth $(AREA_RESULTS)/1_synth.v \
	  $(if $(AREA_SIGNOFF),--signoff $(AREA_SIGNOFF)) | tee $(AREA_RESULTS)/reports/6_final.area_classes.txt

# ============================================================================
# Failing cases
# ============================================================================

# The small case passes as it is. It must fail with 1 on an instance of no
# class, on a cell of unknown size and on a sign-off figure that the classes
# don't reach.
area-classes-fails: $(VIEWS)/views.txt
	rm -rf $(AREA_FAILS)/classes && mkdir -p $(AREA_FAILS)/classes
	$(AREA_CLASSES) --def tests/cases/area_tiny.def --synth tests/cases/area_tiny.v > $(AREA_FAILS)/classes/tiny.txt
	sed 's/- rebuffer4 /- mystery4 /' tests/cases/area_tiny.def > $(AREA_FAILS)/classes/no_class.def
	status=0; $(AREA_CLASSES) --def $(AREA_FAILS)/classes/no_class.def --synth tests/cases/area_tiny.v \
	  > $(AREA_FAILS)/classes/no_class.txt 2>&1 || status=$$?; cat $(AREA_FAILS)/classes/no_class.txt; test $$status -eq 1
	grep -q '^FAIL mystery4 (sg13g2_buf_1): in no class' $(AREA_FAILS)/classes/no_class.txt
	sed 's/- _3_ sg13g2_inv_1 /- _3_ sg13g2_inv_3 /' tests/cases/area_tiny.def > $(AREA_FAILS)/classes/unknown_cell.def
	status=0; $(AREA_CLASSES) --def $(AREA_FAILS)/classes/unknown_cell.def --synth tests/cases/area_tiny.v \
	  > $(AREA_FAILS)/classes/unknown_cell.txt 2>&1 || status=$$?; cat $(AREA_FAILS)/classes/unknown_cell.txt; test $$status -eq 1
	grep -q 'no area in the LEF for sg13g2_inv_3' $(AREA_FAILS)/classes/unknown_cell.txt
	printf '{"figures": {"cell_area_um2": 162.0, "placed_cells": 8}}\n' > $(AREA_FAILS)/classes/signoff.json
	status=0; $(AREA_CLASSES) --def tests/cases/area_tiny.def --synth tests/cases/area_tiny.v --signoff $(AREA_FAILS)/classes/signoff.json \
	  > $(AREA_FAILS)/classes/signoff.txt 2>&1 || status=$$?; cat $(AREA_FAILS)/classes/signoff.txt; test $$status -eq 1
	grep -q 'sign-off counts 8 cells of 162.00 um2' $(AREA_FAILS)/classes/signoff.txt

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
