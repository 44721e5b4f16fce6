# ============================================================================
# enables.mk : SRAM enables against their schedules in the bench
# ============================================================================

ENABLES_CHECK    := tb/sap_memory_enable_check.sv
ENABLES_MEMORIES := 18
ENABLES_CASES    := series_bank_always_enabled series_read_enable_on_write sounding_stores_both_read

ENABLES_WORK       ?= $(BUILD)/memory_enables
ENABLES_FAILS_WORK ?= $(BUILD)/memory_enables_fails

ENABLES_CASE_TARGETS := $(addprefix memory-enables-case-,$(ENABLES_CASES))

.PHONY: memory-enables memory-enables-fails $(ENABLES_CASE_TARGETS)

# ============================================================================
# Enables in every bench run
# ============================================================================

# The checker is bound to the RTL's memory instances. The sign-off's bench
# refuses that because it reaches inside the design, and it also runs on
# netlists, where those instances are flattened, so the check runs here
# beside it. File lists and runs are those of the latency run.

# A run passes on exit 0 and BENCH PASS, with one summary from each memory
# and no failure in any
# $(call enables_judge,LOG,STATUS,WORDS)
define enables_judge
read -r memories failures <<< "$$(awk '/^ENABLES /{ memories++; failures += $$11 } END { print memories + 0, failures + 0 }' $(1))"; \
if [ $(2) -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) \
   && [ $$memories -eq $(ENABLES_MEMORIES) ] && [ $$failures -eq 0 ]; then \
  echo "PASS $(3): enables of $$memories memories as scheduled"; \
else \
  echo "FAIL $(3): exit $(2), $$memories of $(ENABLES_MEMORIES) memory summaries, $$failures failures"; \
  grep -m 5 -i -E 'memory enables|BENCH FAIL|error' $(1) || tail -5 $(1); \
  false; \
fi
endef

# Every run of the bench, and a read and a write at every memory over all runs
memory-enables: views
	$(call design_files_check,$(latency_files))
	rm -rf $(ENABLES_WORK)
	$(call latency_list,$(ENABLES_WORK)/files.f,$(CURDIR),$(CURDIR)/$(LATENCY_ROOT)$(ENABLES_CHECK))
	status=0; number=0; \
	while read -r words; do \
	  number=$$((number + 1)); run=0; \
	  $(call latency_sim,$(CURDIR),$(abspath $(ENABLES_WORK))/files.f $$words,$(abspath $(ENABLES_WORK))/run$$number.log) || run=$$?; \
	  ( $(call enables_judge,$(ENABLES_WORK)/run$$number.log,$$run,$$words) ) || status=1; \
	done < <($(latency_runs)); \
	test $$number -gt 0 || { echo "FAIL $(LATENCY_BENCH) lists no bench run"; exit 1; }; \
	awk '/^ENABLES /{ writes[$$2] += $$5; reads[$$2] += $$7 } \
	  END { for (memory in writes) if (writes[memory] > 0 && reads[memory] > 0) used++; exit used != $(ENABLES_MEMORIES) }' \
	  $(ENABLES_WORK)/run*.log || { echo "FAIL not every memory was both read and written"; status=1; }; \
	exit $$status

# ============================================================================
# Failing cases
# ============================================================================

# Each variant changes only a memory's enables: the scoreboard alone passes
# it, and the check must fail it at the memories named here, with the message
series_bank_always_enabled.memories  := u_bank1_enable_check
series_bank_always_enabled.count     := 4
series_bank_always_enabled.message   := A_MEN high in cycle [0-9]+, which schedules no read or write
series_read_enable_on_write.memories := u_bank0_enable_check|u_bank1_enable_check
series_read_enable_on_write.count    := 8
series_read_enable_on_write.message  := A_REN high with A_WEN in cycle [0-9]+
sounding_stores_both_read.memories   := u_store0_enable_check|u_store1_enable_check
sounding_stores_both_read.count      := 2
sounding_stores_both_read.message    := A_MEN high in cycle [0-9]+, which schedules no read or write

memory-enables-fails: memory-enables $(ENABLES_CASE_TARGETS)

ENABLES_COPY = $(abspath $(ENABLES_FAILS_WORK))/$*

$(ENABLES_CASE_TARGETS): memory-enables-case-%: views
	rm -rf $(ENABLES_COPY)
	$(call latency_copy,$(ENABLES_COPY)/project,tests/cases/$*.patch)
	$(call latency_list,$(ENABLES_COPY)/board.f,$(ENABLES_COPY)/project,)
	$(call latency_list,$(ENABLES_COPY)/check.f,$(ENABLES_COPY)/project,$(ENABLES_COPY)/project/$(LATENCY_ROOT)$(ENABLES_CHECK))
	words=$$($(latency_first_run)); \
	status=0; $(call latency_sim,$(ENABLES_COPY)/project,$(ENABLES_COPY)/board.f $$words,$(ENABLES_COPY)/board.log) || status=$$?; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(ENABLES_FAILS_WORK)/$*/board.log \
	  || { echo "FAIL $*: the scoreboard alone should pass it"; tail -5 $(ENABLES_FAILS_WORK)/$*/board.log; exit 1; }; \
	echo "PASS $*, scoreboard alone, $$words: BENCH PASS"; \
	status=0; $(call latency_sim,$(ENABLES_COPY)/project,$(ENABLES_COPY)/check.f $$words,$(ENABLES_COPY)/check.log) || status=$$?; \
	test $$status -ne 0 || { echo "FAIL $*: the enable check passed it"; exit 1; }; \
	echo "PASS $*, enable check, $$words: fails with exit $$status"
	grep -m 1 -E 'memory enables: [^ ]*\.($($*.memories)): $($*.message)' $(ENABLES_FAILS_WORK)/$*/check.log
	test $$(grep -E '^ENABLES ' $(ENABLES_FAILS_WORK)/$*/check.log | grep -c -v ' 0 failures$$') -eq $($*.count)
	! grep -E '^ENABLES ' $(ENABLES_FAILS_WORK)/$*/check.log | grep -v ' 0 failures$$' | grep -v -E '\.($($*.memories)):'
