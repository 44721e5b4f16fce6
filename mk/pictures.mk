# ============================================================================
# pictures.mk : layout pictures of both levels
# ============================================================================

.PHONY: pictures

FIGURES := doc/figures

# Gaps up to this width between blocks get a ruler in the large pictures
PICTURE_CHANNEL := 100

# The viewer runs with its window offscreen. An error in the script must end
# the run, so -exit is given, and a picture that was not written fails.
# $(call picture_cmd,NAME,DEF,LEFS,WIDTH)
define picture_cmd
rm -f $(FIGURES)/$(1).png $(FIGURES)/$(1)_large.png
QT_QPA_PLATFORM=offscreen FLOW_VIEWS=$(VIEWS) PICTURE_LEFS='$(3)' PICTURE_DEF=$(2) \
PICTURE_WIDTH=$(4) PICTURE_PNG=$(FIGURES)/$(1).png \
PICTURE_LONG_SIDE=2000 PICTURE_LARGE_PNG=$(FIGURES)/$(1)_large.png PICTURE_CHANNEL=$(PICTURE_CHANNEL) \
openroad -gui -no_splash -no_init -exit -threads $(THREADS) flow/common/picture.tcl < /dev/null \
  > $(BUILD)/picture_$(1).log 2>&1 || { tail -20 $(BUILD)/picture_$(1).log; exit 1; }
! grep -E '^\[ERROR|\[WARNING GUI-00(78|94)\]' $(BUILD)/picture_$(1).log
test -s $(FIGURES)/$(1).png -a -s $(FIGURES)/$(1)_large.png
endef

pictures:
	mkdir -p $(FIGURES)
	$(call picture_cmd,sap_sector,$(BUILD)/sap_sector/6_final.def,,360)
	$(call picture_cmd,sap_top,$(DELIVERED_TOP)/6_final.def,$(BUILD)/sap_sector/views/sap_sector.lef,800)
