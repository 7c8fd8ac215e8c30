# Clock gating report

# Clock gating checks on a final layout
# The report gives every clock gate of the block with its enable's setup and hold, and the SRAM
# port clocks with the macros' own timing.
GATING_REPORT = $(LAYOUT_BUILD)/reports/gating.rpt
GATING_CASES := $(wildcard tests/cases/gating/*.tcl)
gating_run = LAYOUT_BUILD=$(LAYOUT_BUILD) GATING_REPORT=$(1) GATING_CASE=$(2) $(LAYOUT_RUN) scripts/check_gating.tcl

$(LAYOUT_BUILD)/reports/gating.rpt: $(LAYOUT_BUILD)/reports/final.rpt scripts/check_gating.tcl flow/common.tcl
	@rm -f $@
	@echo "gating: $(LAYOUT_BUILD)"
	@$(call gating_run,$@.part,) > $(LAYOUT_BUILD)/gating.log 2>&1 \
	  || { grep -E '^gating' $(LAYOUT_BUILD)/gating.log; tail -5 $(LAYOUT_BUILD)/gating.log; rm -f $@.part; exit 1; }
	@grep -E '^gating: PASS' $(LAYOUT_BUILD)/gating.log
	@mv $@.part $@
	@cat $@

gating-check: $(LAYOUT_BUILD)/reports/gating.rpt

# Show the check failing on each bad input
gating-check-cases: $(LAYOUT_BUILD)/reports/final.rpt
	@test -n "$(GATING_CASES)" || { echo "gating: no cases in tests/cases/gating"; exit 1; }
	@for case in $(GATING_CASES); do \
	  echo "gating: case $$case"; \
	  $(call gating_run,$(LAYOUT_BUILD)/case_gating.rpt,$$case) > $(LAYOUT_BUILD)/case_gating.log 2>&1 \
	    && { echo "gating: check passed a bad input: $$case"; exit 1; }; \
	  grep -m 3 -E '^gating: FAIL' $(LAYOUT_BUILD)/case_gating.log || { tail -5 $(LAYOUT_BUILD)/case_gating.log; exit 1; }; \
	done

.PHONY: gating-check gating-check-cases
