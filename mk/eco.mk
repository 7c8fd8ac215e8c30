# Releases by functional ECO
# Release 1.1 is the trigger mask on the routed 1.0 database, release 1.2 the channel enable
# fix on the routed 1.1 database, and release 1.3 the SRAM clock gating on the routed 1.2
# database. Each release names its base layout folder and its patch list, which is applied in
# the order given. Every release keeps the 1.0 start DEF for
# the start utilization of the frozen floorplan.

ECO_RELEASES := trigger_mask enable_fix sram_gating
ECO_COPIED := rtl tb model
ECO_START_DEF := build/layout/3_scan_swap.def

eco_number_trigger_mask := 1.1
eco_base_trigger_mask := build/layout
eco_patches_trigger_mask := eco/trigger_mask/bench.patch eco/trigger_mask/rtl.patch

eco_number_enable_fix := 1.2
eco_base_enable_fix := build/eco/trigger_mask/layout
eco_patches_enable_fix := $(eco_patches_trigger_mask) eco/enable_fix/rtl.patch eco/enable_fix/bench.patch

eco_number_sram_gating := 1.3
eco_base_sram_gating := build/eco/enable_fix/layout
eco_patches_sram_gating := $(eco_patches_enable_fix) eco/sram_gating/rtl.patch
# The stage copies the clock gate enables and the late flags from the patched synthesis, and
# tells them from the base's registers by the base's register record.
eco_base_synth_sram_gating := build/eco/enable_fix/synth
eco_reads_extra_sram_gating = $(LAYOUT_BUILD)/eco_cones.tsv
# Its edited netlist is proven equal to the patched RTL before the route stage runs.
eco_reads_route_extra_sram_gating = $(LAYOUT_BUILD)/equiv_edit/equiv.pass

# Release of make handoff
ECO_LATEST := sram_gating

# Hash the released sources and the patches of one release
# The hash file is rewritten only when a content or a name changes, so the copy is made
# again by content and never by date.
define eco_source_rules
build/eco/$(1)/source.inputs: FORCE
	@mkdir -p $$(@D)
	@{ find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(eco_patches_$(1)); } > $$@.new \
	  || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: sources or patches changed"; fi

# Copy the released sources and apply the patches in their order
# A patch must apply exactly. The file lists name sources from the project's root, so the
# copy's lists are rewritten to name the copies.
build/eco/$(1)/src/applied: build/eco/$(1)/source.inputs
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r $(ECO_COPIED) $$(@D)/
	@for patch in $(eco_patches_$(1)); do \
	  echo "eco: apply $$$$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$(@D) < $$$$patch > build/eco/$(1)/patch.log \
	    || { cat build/eco/$(1)/patch.log; exit 1; }; \
	done
	@sed -i 's#^rtl/#$$(@D)/rtl/#' $$(@D)/rtl/common.f $$(@D)/rtl/kit/*.f
	@touch $$@

eco-source-$(1): build/eco/$(1)/src/applied
endef
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_source_rules,$(release))))

# Make of one ECO release
# The same makefile builds each release in folders of its own: synthesis of the patched copy
# on both kits, the ECO's layout folder, checks, comparison and hand-off. The scan checks read
# the final netlist, since an ECO has no stitch stage, and the floorplan check keeps the
# release 1.0 start for the start utilization of the frozen floorplan.
eco_make = $(MAKE) --no-print-directory ECO_RELEASE=$(1) \
  SYNTH_BUILD=build/eco/$(1)/synth SYNTH_RTL_ROOT=build/eco/$(1)/src/rtl \
  LAYOUT_BUILD=build/eco/$(1)/layout CHECKS_BUILD=build/eco/$(1)/checks COMPARE_BUILD=build/eco/$(1)/compare \
  SCAN_STAGE=final PLACED_NETLIST=build/eco/$(1)/layout/final.v LAYOUT_CHECK_STAGE=final \
  LAYOUT_START_DEF=$(ECO_START_DEF) FLOORPLAN_RELEASED_DEF=$(eco_base_$(1))/final.def \
  COMPARE_DESIGN_ihp=designs/euraquilo_olt_ihp_$(1).json COMPARE_DESIGN_sky130=designs/euraquilo_olt_$(1).json

ifneq ($(ECO_RELEASE),)

ECO_NAME := $(ECO_RELEASE)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
RELEASED_LAYOUT := $(eco_base_$(ECO_NAME))

# Synthesis of the patched copy
$(SYNTH_BUILD)/sky130/inputs.sha256 $(SYNTH_BUILD)/ihp/inputs.sha256: $(ECO_SOURCE)/applied

# ECO stages on the routed database of the base release
# The edit and route stages write the routed database of the ECO's layout folder, and the
# released finish and report stages then run there unchanged.
eco_reads_eco_edit := $(RELEASED_LAYOUT)/10_finish.odb $(RELEASED_LAYOUT)/scan_chains.txt \
  $(SYNTH_BUILD)/sky130/registers.tsv $(LAYOUT_CONSTRAINTS) flow/eco_$(ECO_NAME).tcl $(eco_reads_extra_$(ECO_NAME))

# Cones of the new clock gates and registers in the patched synthesis
$(LAYOUT_BUILD)/eco_cones.tsv: $(SYNTH_BUILD)/sky130/$(SYNTH_TOP).v $(SYNTH_BUILD)/sky130/registers.tsv \
  $(eco_base_synth_$(ECO_NAME))/sky130/registers.tsv flow/eco_cones.py
	@mkdir -p $(@D)
	@python3 flow/eco_cones.py --netlist $< --registers $(SYNTH_BUILD)/sky130/registers.tsv \
	  --base-registers $(eco_base_synth_$(ECO_NAME))/sky130/registers.tsv \
	  $(foreach lib,$(SYNTH_LIBERTY_sky130),--liberty $(lib)) --output $@.part
	@mv $@.part $@
eco_reads_eco_route := $(LAYOUT_BUILD)/eco_edit.odb $(LAYOUT_CONSTRAINTS) flow/eco_route.tcl flow/check_antennas.tcl \
  $(eco_reads_route_extra_$(ECO_NAME))

# Prove the edited netlist equal to the patched RTL
$(LAYOUT_BUILD)/eco_edit.v: $(LAYOUT_BUILD)/eco_edit.odb
	@test -f $@

$(LAYOUT_BUILD)/equiv_edit/job.yaml: $(LAYOUT_BUILD)/eco_edit.v $(SYNTH_BUILD)/sky130/$(SYNTH_TOP).v tools/equiv_job.py
	$(placed_equivalence_job)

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
  ECO_CONES=$(LAYOUT_BUILD)/eco_cones.tsv \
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

# Clock gating checks of the upstream clock gates on a final layout
# Release 1.2 adds a path into each gate's enable, and the report gives its setup and hold.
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

# Targets of each release
# A release's base is made first: 1.0 with the released scripts, then 1.1 on it.
eco_layout_base_trigger_mask := layout-final
eco_layout_base_enable_fix := eco-layout-trigger_mask
eco_layout_base_sram_gating := eco-layout-enable_fix

# Own checks of a release besides those of every ECO
# Release 1.2 sweeps the enable corner on its patched RTL, replays the corner's trials at the
# ports of its final netlist, and reports the clock gating checks of its new paths.
eco_checks_enable_fix := enable-corner enable-corner-netlist gating-check gating-check-cases
# Release 1.3 sweeps the enable corner on its RTL and netlist as 1.2 does, and reports the clock
# gating checks of its SRAM port gates with the upstream ones.
eco_checks_sram_gating := enable-corner enable-corner-netlist gating-check gating-check-cases

ECO_CHECKS := check-reset-x check-reset-x-layout check-scan-shift check-scan-shift-cases check-scan-ports \
  layout-check compare-netlists measure-clocks pin-table-check layout-report-routed equiv-placed

define eco_release_targets
eco-synth-$(1): eco-source-$(1)
	@$(call eco_make,$(1)) synth

eco-layout-$(1): $(eco_layout_base_$(1)) eco-synth-$(1)
	@$(call eco_make,$(1)) layout-final eco-report

# Edit stage alone, on the databases already built
eco-edit-$(1):
	@$(call eco_make,$(1)) build/eco/$(1)/layout/eco_edit.odb

eco-checks-$(1): eco-layout-$(1)
	@failed=0; \
	for step in $(ECO_CHECKS) $(eco_checks_$(1)); do \
	  $(call eco_make,$(1)) $$$$step || { failed=1; echo "eco: $$$$step FAILED"; }; \
	done; \
	test $$$$failed -eq 0

# Clock gating checks of the upstream clock gates on the release's final layout
gating-check-$(1): eco-layout-$(1)
	@$(call eco_make,$(1)) gating-check

# Function checks on the patched copy, as in CI
function-eco-$(1): eco-source-$(1)
	$$(SIGNOFF) run signoff/euraquilo_olt_$(1).toml --only lock,design,bench --out $$(SIGNOFF_OUT)/function-eco-$(1)

# Hand-off views of the release, from its ECO database and the IHP netlist of its patched RTL
handoff-release-$(eco_number_$(1)): eco-layout-$(1)
	@$(call eco_make,$(1)) HANDOFF_BUILD=build/handoff-$(eco_number_$(1)) HANDOFF_RELEASE=$(eco_number_$(1)) handoff-views

.PHONY: eco-source-$(1) eco-synth-$(1) eco-layout-$(1) eco-edit-$(1) eco-checks-$(1) function-eco-$(1) gating-check-$(1) \
  handoff-release-$(eco_number_$(1))
endef
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_release_targets,$(release))))

# Release 1.1 under its earlier target names
eco-source: eco-source-trigger_mask
eco-synth: eco-synth-trigger_mask
eco-layout: eco-layout-trigger_mask
eco-edit: eco-edit-trigger_mask
eco-checks: eco-checks-trigger_mask
function-eco: function-eco-trigger_mask

# Hand-off views of the latest release
# make handoff writes them into build/handoff. Earlier releases write theirs into folders of
# their own.
handoff: eco-layout-$(ECO_LATEST)
	@$(call eco_make,$(ECO_LATEST)) HANDOFF_BUILD=build/handoff HANDOFF_RELEASE=$(eco_number_$(ECO_LATEST)) handoff-views

handoff-release-1.0: synth layout-final
	@$(MAKE) --no-print-directory HANDOFF_BUILD=build/handoff-1.0 HANDOFF_RELEASE=1.0 handoff-views

.PHONY: eco-source eco-synth eco-layout eco-edit eco-checks function-eco handoff handoff-release-1.0
