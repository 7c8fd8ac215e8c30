# Hand-off views

HANDOFF_BUILD := build/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_NAME := $(HANDOFF_BUILD)/$(SYNTH_TOP)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff.tcl flow/common.tcl flow/settings.tcl
HANDOFF_ROUTED := $(LAYOUT_BUILD)/10_finish.odb $(LAYOUT_BUILD)/reports/final.rpt
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_NAME).v \
  $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_NAME)_ihp.v $(HANDOFF_NAME)_spares.txt
HANDOFF_MANIFEST := $(HANDOFF_BUILD)/MANIFEST.txt
PYTHON_EXE ?= python3

# Release and run that the manifest names, such as the record of the layout's run
HANDOFF_RELEASE ?= 3.1
HANDOFF_RUN ?= unrecorded

# Extraction of each corner, as the final report writes it
handoff_extraction_ss_100C_1v60 := final_slow.spef
handoff_extraction_tt_025C_1v80 := final.spef
handoff_extraction_ff_n40C_1v95 := final_fast.spef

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

$(HANDOFF_NAME)_%.spef: $(LAYOUT_BUILD)/reports/final.rpt
	@test -n "$(handoff_extraction_$*)" || { echo "handoff: no extraction named for corner $*"; exit 1; }
	$(call handoff_copy,$(LAYOUT_BUILD)/$(handoff_extraction_$*))

$(HANDOFF_NAME)_ihp.v: $(SYNTH_BUILD)/ihp/check.txt
	$(call handoff_copy,$(SYNTH_BUILD)/ihp/$(SYNTH_TOP).v)

# Spare cells of the routed block and their use, for metal-only changes
# The pins' directions come from the cell LEF, and the shut-in spares from the spare report's
# pin access file of the same final DEF. SPARE_LIST_BASE names the final DEF of the base layout
# of an ECO, so that the list marks the spares taken since.
SPARE_CELL_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SPARE_LIST_BASE ?=
SPARE_LIST := python3 scripts/spare_list.py --lef $(SPARE_CELL_LEF) $(foreach pin,$(SPARE_TIED_INPUTS),--tied-input $(pin))
SPARE_LIST_CASES := $(wildcard tests/cases/spare_list/*.sed)
SPARE_LIST_SOUND_CASES := $(wildcard tests/cases/spare_list/sound/*.sed)

$(HANDOFF_NAME)_spares.txt: $(LAYOUT_BUILD)/final.def $(SPARE_ACCESS_FINAL) scripts/spare_list.py $(SPARE_LIST_BASE)
	@mkdir -p $(@D)
	@$(SPARE_LIST) --def $< --access $(SPARE_ACCESS_FINAL) $(if $(SPARE_LIST_BASE),--base $(SPARE_LIST_BASE)) \
	  --output $@.part && mv $@.part $@

# Show the list failing on each bad input, an edit of the final DEF, and passing on each sound
# use of a spare in sound/, which it must name as taken since the base
# The edits change connections alone, so the list judges them without pin access. The shut-in
# spares have their own cases (spare-shut-in-cases).
handoff-spare-cases: $(LAYOUT_BUILD)/final.def scripts/spare_list.py
	@test -n "$(SPARE_LIST_CASES)" || { echo "spare_list: no cases in tests/cases/spare_list"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/spare_list
	@for case in $(SPARE_LIST_CASES); do \
	  edited=$(HANDOFF_WORK)/spare_list/$$(basename $$case .sed).def; \
	  echo "spare_list: case $$case"; \
	  sed -f $$case $(LAYOUT_BUILD)/final.def > $$edited || exit 1; \
	  ! cmp -s $$edited $(LAYOUT_BUILD)/final.def || { echo "spare_list: case $$case changed nothing"; exit 1; }; \
	  $(SPARE_LIST) --def $$edited --connections-only --output $$edited.txt | grep -m 3 -E 'FAIL|cannot'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "spare_list: case $$case gave exit $$status, not a failed list"; exit 1; }; \
	done
	@for case in $(SPARE_LIST_SOUND_CASES); do \
	  edited=$(HANDOFF_WORK)/spare_list/$$(basename $$case .sed).def; \
	  echo "spare_list: case $$case"; \
	  sed -f $$case $(LAYOUT_BUILD)/final.def > $$edited || exit 1; \
	  $(SPARE_LIST) --def $$edited --connections-only --base $(LAYOUT_BUILD)/final.def --output $$edited.txt > $$edited.log; \
	  status=$$?; grep -E 'FAIL|cannot|is used' $$edited.log; \
	  test $$status -eq 0 && grep -q 'is used, taken since the base' $$edited.log \
	    || { echo "spare_list: case $$case gave exit $$status or took no spare"; exit 1; }; \
	done

# Abstract of the routed block
$(HANDOFF_NAME).lef: $(LAYOUT_BUILD)/10_finish.odb $(HANDOFF_SCRIPTS)
	$(call handoff_step,abstract,abstract)

# Constraints of each mode, written flat from the routed block on the slow extraction
$(HANDOFF_NAME)_%.sdc: constraints/%.sdc constraints/common.tcl $(HANDOFF_ROUTED) $(HANDOFF_NAME)_ss_100C_1v60.spef \
  $(HANDOFF_SCRIPTS)
	$(call handoff_step,$*,constraints,$*)

# Functional constraints for the timing models, without port drivers
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_NAME)_func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@.part
	@! grep -q 'set_driving_cell' $@.part || { echo "handoff: a driving cell is left in $@"; rm $@.part; exit 1; }
	@mv $@.part $@

# Timing model of each corner, one session each, on that corner's SPEF
$(HANDOFF_NAME)_%.lib: $(HANDOFF_WORK)/model.sdc $(HANDOFF_NAME)_%.spef $(HANDOFF_ROUTED) $(HANDOFF_SCRIPTS)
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

# Read-back of the views
# Each view is read by a tool that uses it: the GDS in KLayout, the netlists, SPEF and SDC in
# OpenROAD on the final netlist. A result file is left only when its read passes.
HANDOFF_READ := $(HANDOFF_WORK)/read_back
HANDOFF_READ_BACKS := $(HANDOFF_READ)/gds.txt $(HANDOFF_READ)/netlist_sky130.txt $(HANDOFF_READ)/netlist_ihp.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READ)/spef_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READ)/sdc_$(mode).txt)
HANDOFF_MACRO_LEFS = $(wildcard $(LAYOUT_BUILD)/lef/*.lef)
HANDOFF_MACRO_GDS = $(foreach lef,$(HANDOFF_MACRO_LEFS),$(SKY130_REF)/sky130_sram_macros/gds/$(basename $(notdir $(lef))).gds)

# Run one read-back step of the hand-off script in OpenROAD
# Use as $(call handoff_read_back,STEP,ARGUMENT,LOG) with HANDOFF_CASE set for a bad input.
handoff_read_back = $(call handoff_environment,read_$(2)) HANDOFF_STEP=$(1) HANDOFF_ARGUMENT=$(2) \
  HANDOFF_IHP_LEFS='$(SYNTH_LEF_ihp)' HANDOFF_IHP_LIBERTY='$(SYNTH_LIBERTY_ihp)' \
  $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) flow/handoff.tcl > $(3) 2>&1

# Judge a read-back by its exit status and its own PASS line
handoff_read_result = status=$$?; grep -E '^(read_back|gds):' $@.log; \
  test $$status -eq 0 && grep -qE '^(read_back|gds): PASS' $@.log || { tail -5 $@.log; exit 1; }

handoff_gds_check = $(PYTHON_EXE) scripts/check_handoff_gds.py --gds $(HANDOFF_NAME).gds --top $(SYNTH_TOP) \
  --macro-lefs '$(HANDOFF_MACRO_LEFS)' --macro-gds '$(HANDOFF_MACRO_GDS)'

$(HANDOFF_READ)/gds.txt: $(HANDOFF_NAME).gds $(LAYOUT_BUILD)/final.def scripts/check_handoff_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@echo "handoff: read back $(HANDOFF_NAME).gds"
	@$(handoff_gds_check) --def $(LAYOUT_BUILD)/final.def > $@.log 2>&1; \
	$(handoff_read_result)
	@grep -E '^(read_back|gds):' $@.log > $@

$(HANDOFF_READ)/netlist_sky130.txt: $(HANDOFF_NAME).v $(HANDOFF_SCRIPTS)
$(HANDOFF_READ)/netlist_ihp.txt: $(HANDOFF_NAME)_ihp.v $(HANDOFF_SCRIPTS)
$(HANDOFF_READ)/netlist_%.txt:
	@mkdir -p $(@D) $(HANDOFF_WORK)/read_$*
	@rm -f $@
	@echo "handoff: read back the $* netlist"
	@$(call handoff_read_back,read_netlist,$*,$@.log); \
	$(handoff_read_result)
	@grep -E '^(read_back|gds):' $@.log > $@

$(HANDOFF_READ)/spef_%.txt: $(HANDOFF_NAME).v $(HANDOFF_NAME)_%.spef $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/read_$*
	@rm -f $@
	@echo "handoff: read back $(HANDOFF_NAME)_$*.spef"
	@$(call handoff_read_back,read_parasitics,$*,$@.log); \
	$(handoff_read_result)
	@grep -E '^(read_back|gds):' $@.log > $@

$(HANDOFF_READ)/sdc_%.txt: $(HANDOFF_NAME).v $(HANDOFF_NAME)_%.sdc $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/read_$*
	@rm -f $@
	@echo "handoff: read back $(HANDOFF_NAME)_$*.sdc"
	@$(call handoff_read_back,read_constraints,$*,$@.log); \
	$(handoff_read_result)
	@grep -E '^(read_back|gds):' $@.log > $@

# Show each read-back failing on its bad input
# A case stands in for the view of its own extension: a DEF for the layout that the GDS is held
# against, a netlist or the functional constraints. A sed case edits the slow SPEF.
HANDOFF_READ_CASES := $(wildcard tests/cases/handoff/read_back_*)
handoff-read-back-cases: $(HANDOFF_NAME).gds $(HANDOFF_NAME).v $(HANDOFF_NAME)_ihp.v $(HANDOFF_NAME)_ss_100C_1v60.spef \
  $(HANDOFF_SCRIPTS) scripts/check_handoff_gds.py
	@test -n "$(HANDOFF_READ_CASES)" || { echo "handoff: no read-back cases in tests/cases/handoff"; exit 1; }
	@mkdir -p $(HANDOFF_READ)
	@for case in $(HANDOFF_READ_CASES); do \
	  echo "handoff: read-back case $$case"; \
	  log=$(HANDOFF_READ)/case.log; \
	  case $$case in \
	    *.def) $(handoff_gds_check) --def $$case > $$log 2>&1 ;; \
	    *.v) HANDOFF_CASE=$$case $(call handoff_read_back,read_netlist,sky130,$$log) ;; \
	    *.sed) sed -f $$case $(HANDOFF_NAME)_ss_100C_1v60.spef > $(HANDOFF_READ)/case.spef \
      && HANDOFF_CASE=$(HANDOFF_READ)/case.spef $(call handoff_read_back,read_parasitics,ss_100C_1v60,$$log) ;; \
	    *.sdc) HANDOFF_CASE=$$case $(call handoff_read_back,read_constraints,func,$$log) ;; \
	    *) echo "handoff: no read-back takes $$case"; exit 1 ;; \
	  esac \
	    && { echo "handoff: read-back passed a bad input: $$case"; exit 1; }; \
	  grep -E '^(read_back|gds):.* FAIL' $$log | head -3 | grep . || { tail -5 $$log; exit 1; }; \
	done

# Timing models against the block
# Each model is timed in a top level of its own, and the final netlist on the same corner's SPEF,
# both with the functional constraints without drivers and zero port delays.
HANDOFF_MODEL_CHECK := $(HANDOFF_WORK)/model_check
HANDOFF_MODEL_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL_CHECK)/$(corner).txt)

# Run one step of the model check
# Use as $(call model_check,STEP,CORNER,FIGURES,LIBERTY,LOG).
model_check = LAYOUT_BUILD=$(HANDOFF_MODEL_CHECK)/$(1)_$(2) MODEL_STEP=$(1) MODEL_CORNER=$(2) \
  MODEL_SDC=$(HANDOFF_WORK)/model.sdc MODEL_FIGURES=$(3) MODEL_LIBERTY=$(4) MODEL_LEF=$(HANDOFF_NAME).lef \
  MODEL_NETLIST=$(HANDOFF_NAME).v MODEL_SPEF=$(HANDOFF_NAME)_$(2).spef \
  $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) scripts/check_timing_model.tcl > $(5) 2>&1

# Figures of each model
$(HANDOFF_MODEL_CHECK)/%.figures: $(HANDOFF_NAME)_%.lib $(HANDOFF_NAME).lef $(HANDOFF_WORK)/model.sdc \
  scripts/check_timing_model.tcl flow/common.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_MODEL_CHECK)/model_$*
	@rm -f $@
	@echo "handoff: time the $* model"
	@$(call model_check,model,$*,$@,$<,$@.log) || { tail -5 $@.log; rm -f $@; exit 1; }
	@grep -E '^(model|FAIL)' $@.log

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL_CHECK)/$(corner).figures)

# Compare each model with the block at its corner
$(HANDOFF_MODEL_CHECK)/%.txt: $(HANDOFF_MODEL_CHECK)/%.figures $(HANDOFF_NAME).v $(HANDOFF_NAME)_%.spef
	@mkdir -p $(HANDOFF_MODEL_CHECK)/block_$*
	@rm -f $@
	@echo "handoff: hold the $* model against the block"
	@$(call model_check,block,$*,$<,,$@.log); \
	  status=$$?; grep -E '^(model: $*|FAIL|check)' $@.log; \
	  test $$status -eq 0 && grep -q '^check: PASS' $@.log || { tail -5 $@.log; exit 1; }
	@grep -E '^(model: $*|FAIL|check)' $@.log > $@

# Show the model check failing on each bad model
# A constraints case (.sdc) is added to the functional constraints when the model is written, and
# an edit case (.tcl) rewrites the written model. Both are checked at the slow corner, and only
# differences beyond the allowance count as the failure.
HANDOFF_MODEL_CASES := $(wildcard tests/cases/handoff/model_*)
HANDOFF_CASE_CORNER := ss_100C_1v60
handoff-model-cases: $(HANDOFF_NAME)_$(HANDOFF_CASE_CORNER).lib $(HANDOFF_NAME)_$(HANDOFF_CASE_CORNER).spef \
  $(HANDOFF_WORK)/model.sdc $(HANDOFF_NAME).lef $(HANDOFF_NAME).v scripts/check_timing_model.tcl $(HANDOFF_SCRIPTS)
	@test -n "$(HANDOFF_MODEL_CASES)" || { echo "handoff: no model cases in tests/cases/handoff"; exit 1; }
	@for case in $(HANDOFF_MODEL_CASES); do \
	  echo "handoff: model case $$case"; \
	  folder=$(HANDOFF_MODEL_CHECK)/case_$$(basename $${case%.*}); \
	  model=$$folder/$(SYNTH_TOP)_$(HANDOFF_CASE_CORNER).lib; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/session; \
	  case $$case in \
	    *.sdc) cat $(HANDOFF_WORK)/model.sdc $$case > $$folder/model.sdc; \
	      ln -s $(abspath $(HANDOFF_NAME)_$(HANDOFF_CASE_CORNER).spef) $$folder/; \
	      $(call handoff_environment,case) HANDOFF_BUILD=$$folder HANDOFF_SDC=$$folder/model.sdc \
	        LAYOUT_BUILD=$$folder/session HANDOFF_STEP=model HANDOFF_ARGUMENT=$(HANDOFF_CASE_CORNER) \
	        $(LAYOUT_RUN) flow/handoff.tcl > $$folder/write.log 2>&1 || { tail -5 $$folder/write.log; exit 1; } ;; \
	    *.tcl) tclsh $$case $(HANDOFF_NAME)_$(HANDOFF_CASE_CORNER).lib $$model || exit 1 ;; \
	    *) echo "handoff: no model case takes $$case"; exit 1 ;; \
	  esac; \
	  $(call model_check,model,$(HANDOFF_CASE_CORNER),$$folder/figures,$$model,$$folder/model.log) \
	    || { tail -5 $$folder/model.log; exit 1; }; \
	  $(call model_check,block,$(HANDOFF_CASE_CORNER),$$folder/figures,,$$folder/block.log) \
	    && { echo "handoff: model check passed a bad model: $$case"; exit 1; }; \
	  grep -E '^model: .*worst' $$folder/block.log; \
	  grep -E '^FAIL .* (setup|hold|clock-to-output)' $$folder/block.log | head -3 | grep . \
	    || { tail -5 $$folder/block.log; exit 1; }; \
	done

# Manifest of the views
# It is written once every view is read back and every check has passed. Files in the folder that
# are no view, such as those of an earlier set of views, are removed first.
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_WORK)/check.txt $(HANDOFF_READ_BACKS) $(HANDOFF_MODEL_CHECKS) \
  handoff-check-cases handoff-read-back-cases handoff-model-cases handoff-spare-cases FORCE
	@commit=$$(git rev-parse HEAD 2>/dev/null) \
	  || { echo "handoff: FAIL the manifest needs a git checkout to name the commit"; exit 1; }; \
	changed=$$(git status --porcelain | wc -l); \
	state=$$(test $$changed -eq 0 && echo clean || echo "modified, $$changed paths differ from the commit"); \
	for file in $(HANDOFF_BUILD)/*; do \
	  test -d $$file -o $$file = $@ && continue; \
	  case " $(HANDOFF_VIEWS) " in *" $$file "*) ;; *) echo "handoff: remove $$file, which is no view"; rm -f $$file ;; esac; \
	done; \
	{ echo "$(SYNTH_TOP) hand-off views"; \
	  echo; \
	  echo "commit   $$commit"; \
	  echo "tree     $$state"; \
	  echo "release  $(HANDOFF_RELEASE)"; \
	  echo "run      $(HANDOFF_RUN)"; \
	  echo "layout   $(LAYOUT_BUILD)/10_finish.odb"; \
	  echo "ihp      $(SYNTH_BUILD)/ihp/$(SYNTH_TOP).v"; \
	  echo "checked  abstract, model ports and arcs, read-back of every view, models against the block at $(HANDOFF_CORNERS)"; \
	  echo; \
	  printf '%-36s %12s  %s\n' file bytes sha256; \
	  for file in $(HANDOFF_VIEWS); do \
	    printf '%-36s %12s  %s\n' $$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $@.part
	@mv $@.part $@
	@echo "handoff: $@ names $(words $(HANDOFF_VIEWS)) views, commit $$(git rev-parse --short HEAD), run $(HANDOFF_RUN)"

handoff-views: $(HANDOFF_MANIFEST)

.PHONY: handoff-views handoff-spare-cases handoff-check-cases handoff-read-back-cases handoff-model-cases
