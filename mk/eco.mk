# Release 1.1: trigger mask, by ECO on the release 1.0 routed database

ECO_NAME := trigger_mask
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := rtl tb model
RELEASED_LAYOUT := build/layout
ECO_CONFIG := signoff/euraquilo_olt_$(ECO_NAME).toml
ECO_REFERENCE_CONFIG := signoff/euraquilo_olt_ihp_$(ECO_NAME).toml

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

# Make of release 1.1
# The same makefile builds 1.1 in folders of its own: synthesis of the patched copy on both
# kits, the ECO's layout folder, checks, comparison and hand-off. The scan checks read the
# final netlist, since the ECO has no stitch stage, and the floorplan check keeps the
# release 1.0 start for the start utilization of the frozen floorplan.
ECO_MAKE = $(MAKE) --no-print-directory ECO_RELEASE=$(ECO_NAME) \
  SYNTH_BUILD=$(ECO_BUILD)/synth SYNTH_RTL_ROOT=$(ECO_SOURCE)/rtl \
  LAYOUT_BUILD=$(ECO_LAYOUT) CHECKS_BUILD=$(ECO_BUILD)/checks COMPARE_BUILD=$(ECO_BUILD)/compare \
  SCAN_STAGE=final PLACED_NETLIST=$(ECO_LAYOUT)/final.v LAYOUT_CHECK_STAGE=final \
  LAYOUT_START_DEF=$(RELEASED_LAYOUT)/3_scan_swap.def FLOORPLAN_RELEASED_DEF=$(RELEASED_LAYOUT)/final.def \
  COMPARE_DESIGN_ihp=designs/euraquilo_olt_ihp_$(ECO_NAME).json COMPARE_DESIGN_sky130=designs/euraquilo_olt_$(ECO_NAME).json

ifeq ($(ECO_RELEASE),$(ECO_NAME))

# Synthesis of the patched copy
$(SYNTH_BUILD)/sky130/inputs.sha256 $(SYNTH_BUILD)/ihp/inputs.sha256: $(ECO_SOURCE)/applied

# ECO stages on the routed 1.0 database
# The edit and route stages write the routed database of the ECO's layout folder, and the
# released finish and report stages then run there unchanged.
eco_reads_eco_edit := $(RELEASED_LAYOUT)/10_finish.odb $(RELEASED_LAYOUT)/scan_chains.txt \
  $(SYNTH_BUILD)/sky130/registers.tsv $(LAYOUT_CONSTRAINTS) flow/eco_$(ECO_NAME).tcl
eco_reads_eco_route := $(LAYOUT_BUILD)/eco_edit.odb $(LAYOUT_CONSTRAINTS) flow/eco_route.tcl flow/check_antennas.tcl

# Hash the inputs of one ECO stage, by content as for the layout stages
define eco_inputs
$(LAYOUT_BUILD)/$(1).inputs: $(filter $(LAYOUT_BUILD)/% $(SYNTH_BUILD)/%,$(eco_reads_$(1))) FORCE
	@mkdir -p $$(@D)
	@{ $$(LAYOUT_VERSION) 2>&1; \
	   sha256sum flow/common.tcl flow/settings.tcl $(eco_reads_$(1)); } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: inputs of $(1) changed"; fi
endef
$(foreach stage,eco_edit eco_route,$(eval $(call eco_inputs,$(stage))))

# Run one ECO stage
define eco_stage
@rm -f $@
@echo "eco: $(2)"
@start=$$(date +%s); \
LAYOUT_BUILD=$(LAYOUT_BUILD) ECO_BASE=$(RELEASED_LAYOUT) ECO_REGISTERS=$(SYNTH_BUILD)/sky130/registers.tsv \
  $(LAYOUT_RUN) $(1) > $(LAYOUT_BUILD)/$(2).log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(2).log; rm -f $@; exit 1; }; \
echo "eco: $(2) done in $$(( $$(date +%s) - start )) s"
@grep -E '^eco|^FAIL' $(LAYOUT_BUILD)/$(2).log || true
@test -f $@
endef

$(LAYOUT_BUILD)/eco_edit.odb: $(LAYOUT_BUILD)/eco_edit.inputs
	$(call eco_stage,flow/eco_$(ECO_NAME).tcl,eco_edit)

$(LAYOUT_BUILD)/9_route_detail.odb: $(LAYOUT_BUILD)/eco_route.inputs
	$(call eco_stage,flow/eco_route.tcl,eco_route)

# Report the new cells and nets on the extracted wires
$(LAYOUT_BUILD)/reports/eco_nets.rpt: $(LAYOUT_BUILD)/reports/final.rpt $(LAYOUT_BUILD)/eco_cells.txt flow/report_eco.tcl
	$(call eco_stage,flow/report_eco.tcl,report_eco)
	@head -12 $@

eco-report: $(LAYOUT_BUILD)/reports/eco_nets.rpt

endif

# Targets of release 1.1
# The 1.0 database is made first, with the released scripts.
eco-synth: eco-source
	@$(ECO_MAKE) synth

eco-layout: layout-final eco-synth
	@$(ECO_MAKE) layout-final eco-report

# Edit stage alone, on the databases already built
eco-edit:
	@$(ECO_MAKE) $(ECO_LAYOUT)/eco_edit.odb

ECO_CHECKS := check-reset-x check-reset-x-layout check-scan-shift check-scan-shift-cases check-scan-ports \
  layout-check compare-netlists measure-clocks pin-table-check layout-report-routed equiv-placed
eco-checks: eco-layout
	@failed=0; \
	for step in $(ECO_CHECKS); do \
	  $(ECO_MAKE) $$step || { failed=1; echo "eco: $$step FAILED"; }; \
	done; \
	test $$failed -eq 0

# Hand-off views
# make handoff writes the views of release 1.1 from the ECO's database and the IHP netlist of
# the patched RTL. The views of release 1.0 can still be written into a folder of their own.
handoff: eco-layout
	@$(ECO_MAKE) HANDOFF_BUILD=build/handoff HANDOFF_RELEASE=1.1 handoff-views

handoff-release-1.0: synth layout-final
	@$(MAKE) --no-print-directory HANDOFF_BUILD=build/handoff-1.0 HANDOFF_RELEASE=1.0 handoff-views

# Function checks of 1.1 on the patched copy, as in CI
function-eco: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function-eco

.PHONY: eco-source eco-synth eco-layout eco-edit eco-checks function-eco handoff handoff-release-1.0
