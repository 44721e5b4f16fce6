# ============================================================================
# reset_edge.mk : generic gates for the reset edge check
# ============================================================================

# Generic gates of a whole top, with the memories and clock gates kept as
# instances, written as JSON for the reset check
# $(call reset_edge_cmd,TOP,RTL,LIBS,CLOCK_GATE,FOLDER,LOG)
define reset_edge_cmd
RESET_EDGE_TOP='$(1)' RESET_EDGE_RTL='$(2)' RESET_EDGE_LIBS='$(3)' RESET_EDGE_CLOCK_GATE='$(4)' \
RESET_EDGE_RESULTS=$(5) RESET_EDGE_THREADS=$(THREADS) \
$(SYNTH) tools/reset_edge.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
endef
