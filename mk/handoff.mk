# Hand-off views

HANDOFF_BUILD := build/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_NAME := $(HANDOFF_BUILD)/$(SYNTH_TOP)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff.tcl flow/common.tcl flow/settings.tcl
HANDOFF_ROUTED := $(LAYOUT_BUILD)/10_finish.odb $(LAYOUT_BUILD)/reports/final.rpt
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_NAME).v \
  $(HANDOFF_NAME).spef $(HANDOFF_SDC) $(HANDOFF_NAME)_ihp.v

# Variables of every hand-off session
# A session's own LAYOUT_BUILD holds its run-time copies of the SRAM views, so that
# sessions never write into the layout's folder.
handoff_environment = HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_LAYOUT=$(LAYOUT_BUILD) \
  HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_CORNERS='$(HANDOFF_CORNERS)' LAYOUT_BUILD=$(HANDOFF_WORK)/$(1)

# Run one step of the hand-off script in the layout tool
# Use as $(call handoff_step,SESSION,STEP,ARGUMENT). A failed step leaves no view.
define handoff_step
@mkdir -p $(HANDOFF_WORK)/$(1)
@rm -f $@
@$(call handoff_environment,$(1)) HANDOFF_STEP=$(2) HANDOFF_ARGUMENT=$(3) \
  $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1).log; rm -f $@; exit 1; }
@grep '^handoff:' $(HANDOFF_WORK)/$(1).log
@test -f $@
endef

# Copy a view of the layout or of synthesis
define handoff_copy
@mkdir -p $(@D)
@echo "handoff: copy $(1)"
@cp $(1) $@.part && mv $@.part $@
endef

$(HANDOFF_NAME).gds: $(LAYOUT_BUILD)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF_NAME).v: $(LAYOUT_BUILD)/final.v
	$(call handoff_copy,$<)

$(HANDOFF_NAME).spef: $(LAYOUT_BUILD)/reports/final.rpt
	$(call handoff_copy,$(LAYOUT_BUILD)/final.spef)

$(HANDOFF_NAME)_ihp.v: $(SYNTH_BUILD)/ihp/check.txt
	$(call handoff_copy,$(SYNTH_BUILD)/ihp/$(SYNTH_TOP).v)

# Abstract of the routed block
$(HANDOFF_NAME).lef: $(LAYOUT_BUILD)/10_finish.odb $(HANDOFF_SCRIPTS)
	$(call handoff_step,abstract,abstract)

# Constraints of each mode, written flat from the routed block
$(HANDOFF_NAME)_%.sdc: constraints/%.sdc constraints/common.tcl $(HANDOFF_ROUTED) $(HANDOFF_SCRIPTS)
	$(call handoff_step,$*,constraints,$*)

# Functional constraints for the timing models, without port drivers
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_NAME)_func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@.part
	@! grep -q 'set_driving_cell' $@.part || { echo "handoff: a driving cell is left in $@"; rm $@.part; exit 1; }
	@mv $@.part $@

# Timing model of each corner, one session each
$(HANDOFF_NAME)_%.lib: $(HANDOFF_WORK)/model.sdc $(HANDOFF_ROUTED) $(HANDOFF_SCRIPTS)
	$(call handoff_step,$*,model,$*)

# Read the abstract and the models back and compare them with the final layout
$(HANDOFF_WORK)/check.txt: $(HANDOFF_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_NAME)_func.sdc $(LAYOUT_BUILD)/final.def \
  $(HANDOFF_SCRIPTS)
	@rm -f $@
	@mkdir -p $(HANDOFF_WORK)/check
	@echo "handoff: check"
	@$(call handoff_environment,check) HANDOFF_STEP=check $(OPENROAD) -exit -no_init flow/handoff.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(check|FAIL)' $@.log; test $$status -eq 0 && grep -q '^check: PASS' $@.log
	@grep -E '^(check|FAIL)' $@.log > $@

# Show the check failing on each bad abstract
handoff-check-cases: $(HANDOFF_LIBERTY) $(HANDOFF_NAME)_func.sdc $(LAYOUT_BUILD)/final.def $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)/case
	@for case in tests/cases/handoff/*.lef; do \
	  echo "handoff case $$case"; \
	  $(call handoff_environment,case) HANDOFF_STEP=check HANDOFF_CASE=$$case $(OPENROAD) -exit -no_init flow/handoff.tcl \
	    > $(HANDOFF_WORK)/case.log 2>&1 && { echo "check passed a bad input: $$case"; exit 1; }; \
	  grep -E '^FAIL .*keep-out' $(HANDOFF_WORK)/case.log || { tail -5 $(HANDOFF_WORK)/case.log; exit 1; }; \
	done

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/check.txt handoff-check-cases

.PHONY: handoff handoff-check-cases
