# Release 1.1: trigger mask, by ECO on the release 1.0 routed database

ECO_NAME := trigger_mask
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := rtl tb model

# Hash the released sources and the patches
# The hash file is rewritten only when a content or a name changes, so the copy is made
# again by content and never by date.
$(ECO_BUILD)/source.inputs: FORCE
	@mkdir -p $(@D)
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patches in eco/$(ECO_NAME)"; exit 1; }
	@{ find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $@.new \
	  || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: sources or patches changed"; fi

# Copy the released sources and apply the patches
# A patch must apply exactly. The file lists name sources from the project's root, so the
# copy's lists are rewritten to name the copies.
$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.inputs
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch > $(ECO_BUILD)/patch.log \
	    || { cat $(ECO_BUILD)/patch.log; exit 1; }; \
	done
	@sed -i 's#^rtl/#$(ECO_SOURCE)/rtl/#' $(ECO_SOURCE)/rtl/common.f $(ECO_SOURCE)/rtl/kit/*.f
	@touch $@

eco-source: $(ECO_SOURCE)/applied

# Synthesis of the patched RTL on both kits
# The kits take the released settings with the copy's file lists.
ECO_KITS := sky130_$(ECO_NAME) ihp_$(ECO_NAME)
$(foreach kit,sky130 ihp,$(eval SYNTH_FILE_LISTS_$(kit)_$(ECO_NAME) := $(ECO_SOURCE)/rtl/common.f $(ECO_SOURCE)/rtl/kit/$(kit).f))
$(foreach kit,sky130 ihp,$(foreach setting,LIBERTY LEF SDC CLOCK_GATE DONT_USE, \
  $(eval SYNTH_$(setting)_$(kit)_$(ECO_NAME) := $(SYNTH_$(setting)_$(kit)))))

$(foreach kit,$(ECO_KITS),$(SYNTH_BUILD)/$(kit)/inputs.sha256): $(ECO_SOURCE)/applied

# Check each netlist against the copy's wrappers
$(foreach kit,$(ECO_KITS),$(SYNTH_BUILD)/$(kit)/check.txt): $(SYNTH_BUILD)/%/check.txt: $(SYNTH_BUILD)/%/$(SYNTH_TOP).v \
  scripts/check_unmapped.py
	@python3 scripts/check_unmapped.py --netlist $< --liberty '$(SYNTH_LIBERTY_$*)' \
	  --rtl-lists '$(SYNTH_FILE_LISTS_$*)' --rtl-root $(ECO_SOURCE)/rtl --kit-root $(ECO_SOURCE)/rtl/kit > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

eco-synth: $(foreach kit,$(ECO_KITS),$(SYNTH_BUILD)/$(kit)/check.txt)

.PHONY: eco-source eco-synth
