# Releases by metal-only ECO on the release 3.1 base
# Each release names its patches, applied in the order given to a copy of rtl/, tb/ and
# model/ under build/eco/RELEASE/src. The release's layout starts from the routed base in
# ECO_BASE_LAYOUT, whose cells, places and fill stay as released, and the edit stage first
# holds that base to the committed fingerprint of ECO_BASE_RELEASE (mk/base.mk).
# A release is added as a name in ECO_RELEASES with its eco_number_NAME and eco_patches_NAME,
# its fix in eco/NAME/fix.tcl and its two sign-off configurations. None is open.

ECO_RELEASES :=
ECO_COPIED := rtl tb model

# Release of make handoff, or the main layout's when no ECO release is named
ECO_LATEST :=
MAIN_RELEASE := 3.1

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
# base's start for the start utilization of the frozen floorplan.
eco_make = $(MAKE) --no-print-directory ECO_RELEASE=$(1) ECO_FIX=eco/$(1)/fix.tcl \
  SYNTH_BUILD=build/eco/$(1)/synth SYNTH_RTL_ROOT=build/eco/$(1)/src/rtl \
  LAYOUT_BUILD=build/eco/$(1)/layout CHECKS_BUILD=build/eco/$(1)/checks COMPARE_BUILD=build/eco/$(1)/compare \
  SCAN_STAGE=final PLACED_NETLIST=build/eco/$(1)/layout/final.v LAYOUT_CHECK_STAGE=final \
  LAYOUT_START_DEF=$(ECO_BASE_LAYOUT)/3_spares.def FLOORPLAN_RELEASED_DEF=$(ECO_BASE_LAYOUT)/final.def \
  COMPARE_DESIGN_ihp=designs/euraquilo_olt_ihp_$(1).json COMPARE_DESIGN_sky130=designs/euraquilo_olt_$(1).json \
  ROUTED_REPORT_STAGE=10_finish SPARE_LIST_BASE=$(ECO_BASE_LAYOUT)/final.def

# Synthesis of the patched copy of one release
ifneq ($(ECO_RELEASE),)
$(SYNTH_BUILD)/sky130/inputs.sha256 $(SYNTH_BUILD)/ihp/inputs.sha256: build/eco/$(ECO_RELEASE)/src/applied
endif

# ECO stages on the routed base, for the fix that ECO_FIX describes
# The edit stage takes the fix's cells from the spare clusters and routes the changed nets on
# trial. A spare whose pin the trial finds shut in is written to eco_blocked.txt, and the
# edit runs again without it. The route stage then routes the changed nets in the held metal
# and splices their wiring into the edited DEF, and the finish stage writes the final views.
ifneq ($(ECO_FIX),)

ECO_TRIAL_ROUNDS := 8
eco_reads_eco_edit := $(ECO_BASE_LAYOUT)/final.def $(ECO_BASE_FINGERPRINT) $(LAYOUT_CONSTRAINTS) $(ECO_FIX) \
  flow/eco_spares.tcl flow/eco_route.tcl scripts/base_fingerprint.py
eco_reads_eco_route := $(LAYOUT_BUILD)/eco_edit.odb $(LAYOUT_BUILD)/eco_edit.def $(LAYOUT_BUILD)/equiv_edit/equiv.pass \
  flow/eco_route.tcl scripts/splice_nets.py
eco_reads_eco_finish := $(LAYOUT_BUILD)/eco_route.def $(ECO_BASE_LAYOUT)/10_finish.odb $(LAYOUT_CONSTRAINTS) \
  flow/eco_finish.tcl flow/check_antennas.tcl flow/merge_gds.py

# Hash the inputs of one ECO stage, by content as for the layout stages
define eco_inputs
$(LAYOUT_BUILD)/$(1).inputs: $(filter $(LAYOUT_BUILD)/% $(ECO_BASE_LAYOUT)/%,$(eco_reads_$(1))) FORCE
	@mkdir -p $$(@D)
	@{ $$(LAYOUT_VERSION) 2>&1; \
	   sha256sum flow/common.tcl flow/settings.tcl $(eco_reads_$(1)); } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: inputs of $(1) changed"; fi
endef
$(foreach stage,eco_edit eco_route eco_finish,$(eval $(call eco_inputs,$(stage))))

eco_environment = LAYOUT_BUILD=$(LAYOUT_BUILD) ECO_BASE=$(ECO_BASE_LAYOUT) ECO_FIX=$(ECO_FIX)

# Compare the base with the released one, then edit it and route on trial
# The stage writes its database, netlist, DEF and net list together, so a missing one runs it again.
ECO_EDIT_OUTPUTS := $(addprefix $(LAYOUT_BUILD)/,eco_edit.odb eco_edit.v eco_edit.def eco_nets.txt)
$(ECO_EDIT_OUTPUTS) &: $(LAYOUT_BUILD)/eco_edit.inputs
	@rm -f $(ECO_EDIT_OUTPUTS) $(LAYOUT_BUILD)/eco_blocked.txt
	@mkdir -p $(LAYOUT_BUILD)
	@echo "eco: base check of $(ECO_BASE_LAYOUT)/final.def"
	@$(BASE_FINGERPRINT) --def $(ECO_BASE_LAYOUT)/final.def --check $(ECO_BASE_FINGERPRINT) \
	  > $(LAYOUT_BUILD)/base_check.log 2>&1; status=$$?; grep -E '^base' $(LAYOUT_BUILD)/base_check.log; \
	  test $$status -ne 1 || { echo "eco: the base differs from the released one, nothing edited"; exit 1; }; \
	  test $$status -eq 0 || { tail -5 $(LAYOUT_BUILD)/base_check.log; echo "eco: the base check could not run"; exit 1; }
	@start=$$(date +%s); \
	for round in $$(seq 1 $(ECO_TRIAL_ROUNDS)); do \
	  $(eco_environment) $(LAYOUT_RUN) flow/eco_spares.tcl > $(LAYOUT_BUILD)/eco_edit.log 2>&1 \
	    || { tail -20 $(LAYOUT_BUILD)/eco_edit.log; rm -f $(ECO_EDIT_OUTPUTS); exit 1; }; \
	  $(eco_environment) ECO_TRIAL=1 $(LAYOUT_RUN) flow/eco_route.tcl > $(LAYOUT_BUILD)/eco_trial.log 2>&1; \
	  status=$$?; grep -E '^eco route: (no access|trial)' $(LAYOUT_BUILD)/eco_trial.log; \
	  test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -20 $(LAYOUT_BUILD)/eco_trial.log; rm -f $(ECO_EDIT_OUTPUTS); exit 1; }; \
	echo "eco: edit done in $$(( $$(date +%s) - start )) s"
	@grep -E '^eco: ([^0-9]|[0-9]+ nets)' $(LAYOUT_BUILD)/eco_edit.log | grep -v 'free spares'
	@for file in $(ECO_EDIT_OUTPUTS); do test -f $$file || { echo "eco: the edit wrote no $$file"; exit 1; }; done

# Prove the edited netlist equal to the patched RTL before routing
$(LAYOUT_BUILD)/equiv_edit/job.yaml: $(LAYOUT_BUILD)/eco_edit.v $(SYNTH_BUILD)/sky130/$(SYNTH_TOP).v \
  $(SYNTH_BUILD)/sky130/registers.tsv tools/equiv_job.py
	$(placed_equivalence_job)

# Route the changed nets in the held metal and splice them into the edited DEF
$(LAYOUT_BUILD)/eco_route.def: $(LAYOUT_BUILD)/eco_route.inputs
	@rm -f $@
	@echo "eco: route"
	@start=$$(date +%s); \
	$(eco_environment) $(LAYOUT_RUN) flow/eco_route.tcl > $(LAYOUT_BUILD)/eco_route.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/eco_route.log; exit 1; }; \
	echo "eco: route done in $$(( $$(date +%s) - start )) s"
	@grep -E '^eco route' $(LAYOUT_BUILD)/eco_route.log
	@python3 scripts/splice_nets.py --target $(LAYOUT_BUILD)/eco_edit.def --routed $(LAYOUT_BUILD)/eco_route_scratch.def \
	  --nets $(LAYOUT_BUILD)/eco_nets.txt --base $(ECO_BASE_LAYOUT)/final.def --output $@.part && mv $@.part $@

# Show the splice failing on each bad input, an edit of the base DEF that it compares held nets with
SPLICE_CASES := $(wildcard tests/cases/splice/*.sed)
eco-splice-cases: $(LAYOUT_BUILD)/eco_route.def
	@test -n "$(SPLICE_CASES)" || { echo "splice: no cases in tests/cases/splice"; exit 1; }
	@for case in $(SPLICE_CASES); do \
	  edited=$(LAYOUT_BUILD)/splice_case.def; \
	  echo "splice: case $$case"; \
	  sed -f $$case $(ECO_BASE_LAYOUT)/final.def > $$edited || exit 1; \
	  ! cmp -s $$edited $(ECO_BASE_LAYOUT)/final.def || { echo "splice: case $$case changed nothing"; rm -f $$edited; exit 1; }; \
	  python3 scripts/splice_nets.py --target $(LAYOUT_BUILD)/eco_edit.def --routed $(LAYOUT_BUILD)/eco_route_scratch.def \
	    --nets $(LAYOUT_BUILD)/eco_nets.txt --base $$edited --output $(LAYOUT_BUILD)/splice_case_out.def \
	    > $(LAYOUT_BUILD)/splice_case.log; \
	  status=$$?; rm -f $$edited $(LAYOUT_BUILD)/splice_case_out.def; grep -m 3 -E '^splice: (FAIL|cannot)' $(LAYOUT_BUILD)/splice_case.log; \
	  test $$status -eq 1 || { echo "splice: case $$case gave exit $$status, not a failed check"; exit 1; }; \
	done

.PHONY: eco-splice-cases

# Write the final views, then show the base unchanged in the final DEF
$(LAYOUT_BUILD)/10_finish.odb: $(LAYOUT_BUILD)/eco_finish.inputs
	@rm -f $@
	@echo "eco: finish"
	@start=$$(date +%s); \
	$(eco_environment) $(LAYOUT_RUN) flow/eco_finish.tcl > $(LAYOUT_BUILD)/eco_finish.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/eco_finish.log; rm -f $@; exit 1; }; \
	echo "eco: finish done in $$(( $$(date +%s) - start )) s"
	@grep -E '^eco finish' $(LAYOUT_BUILD)/eco_finish.log
	@$(BASE_FINGERPRINT) --def $(LAYOUT_BUILD)/final.def --check $(ECO_BASE_FINGERPRINT) \
	  > $(LAYOUT_BUILD)/final_base_check.log 2>&1; status=$$?; grep -E '^base' $(LAYOUT_BUILD)/final_base_check.log; \
	  test $$status -ne 1 || { echo "eco: the final layout's cells, fill or supply wiring differ from the base"; rm -f $@; exit 1; }; \
	  test $$status -eq 0 || { tail -5 $(LAYOUT_BUILD)/final_base_check.log; echo "eco: the base check could not run"; rm -f $@; exit 1; }
	@test -f $@

# Chains of the base, which the ECO keeps
$(LAYOUT_BUILD)/scan_chains.txt: $(ECO_BASE_LAYOUT)/scan_chains.txt
	@mkdir -p $(@D)
	@cp $< $@

# Draw the changed region, its spares and the changed nets highlighted
# Highlights need the layout tool's window, which draws off screen here.
$(LAYOUT_BUILD)/reports/eco_region.png: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/eco_nets.txt flow/picture_eco.tcl flow/settings.tcl
	@echo "eco: picture $(@F)"
	@PICTURE_DEF=$(LAYOUT_BUILD)/final.def PICTURE_NETS=$(LAYOUT_BUILD)/eco_nets.txt \
	  PICTURE_SPARES=$(LAYOUT_BUILD)/reports/eco_spares.rpt PICTURE_FILE=$@.part.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init flow/picture_eco.tcl < /dev/null > $(LAYOUT_BUILD)/picture_eco.log 2>&1 \
	  || { tail -5 $(LAYOUT_BUILD)/picture_eco.log; exit 1; }
	@grep '^picture:' $(LAYOUT_BUILD)/picture_eco.log
	@mv $@.part.png $@

# Wire length on each layer of the changed nets, in the base and in the ECO
$(LAYOUT_BUILD)/reports/eco_layers.rpt: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/eco_nets.txt scripts/net_layers.py
	@python3 scripts/net_layers.py --before $(ECO_BASE_LAYOUT)/final.def --after $(LAYOUT_BUILD)/final.def \
	  --nets $(LAYOUT_BUILD)/eco_nets.txt > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# Hold the extracted timing to the base's limits
# Every slack must stay positive and no slew, load or fanout limit may break, as in the base.
eco-final-check: $(LAYOUT_BUILD)/reports/final.rpt
	@grep -E '^final' $<
	@grep -qE '^final: 0 slew, 0 capacitance, 0 fanout violations' $< \
	  || { echo "eco: FAIL the final report shows a broken limit"; exit 1; }
	@! grep -E '^final (slow|fast):' $< | grep -q -- 'WNS -' || { echo "eco: FAIL a negative slack"; exit 1; }
	@echo "eco: final report PASS"

eco-layout: $(LAYOUT_BUILD)/reports/final.rpt $(LAYOUT_BUILD)/reports/final.png $(LAYOUT_BUILD)/reports/eco_region.png \
  $(LAYOUT_BUILD)/reports/eco_layers.rpt $(LAYOUT_BUILD)/scan_chains.txt
	@$(MAKE) --no-print-directory eco-final-check

.PHONY: eco-layout eco-final-check

endif

# Own checks of an ECO release on its final layout
# The scan checks run on the final netlist with the base's chains, the floorplan check holds
# the base's start, and the spare report and list name the spares that the release took.
ECO_CHECKS := check-reset-x check-reset-x-layout check-scan-shift check-scan-shift-cases layout-check \
  compare-netlists measure-clocks pin-table-check layout-report-routed gating-check enable-corner \
  enable-corner-netlist spare-report-final equiv-placed eco-splice-cases

# Targets of each release
define eco_release_targets
eco-synth-$(1): eco-source-$(1)
	@$(call eco_make,$(1)) synth

eco-layout-$(1): layout-final eco-synth-$(1)
	@$$(call eco_make,$(1)) eco-layout

# Edit stage alone, and with its proof, on the base already built
eco-edit-$(1): eco-source-$(1)
	@$$(call eco_make,$(1)) build/eco/$(1)/layout/eco_edit.odb

eco-route-$(1): eco-synth-$(1)
	@$$(call eco_make,$(1)) build/eco/$(1)/layout/eco_route.def

eco-equiv-$(1): eco-synth-$(1)
	@$$(call eco_make,$(1)) build/eco/$(1)/layout/equiv_edit/equiv.pass \
	  || { echo "eco: FAIL the edited netlist is not proven equal to the patched RTL"; exit 1; }

# Own checks of the release on its final layout
eco-checks-$(1): eco-layout-$(1)
	@failed=0; \
	for step in $$(ECO_CHECKS); do \
	  $$(call eco_make,$(1)) $$$$step || { failed=1; echo "eco: $$$$step FAILED"; }; \
	done; \
	test $$$$failed -eq 0

# Hand-off views of the release, from its ECO database and the IHP netlist of its patched RTL
handoff-release-$$(eco_number_$(1)): eco-layout-$(1)
	@$$(call eco_make,$(1)) HANDOFF_BUILD=build/handoff-$$(eco_number_$(1)) HANDOFF_RELEASE=$$(eco_number_$(1)) handoff-views

# Function checks on the patched copy, as in CI
function-eco-$(1): eco-source-$(1)
	$$(SIGNOFF) run signoff/euraquilo_olt_$(1).toml --only lock,design,bench --out $$(SIGNOFF_OUT)/function-eco-$(1)

function-eco-reference-$(1): eco-source-$(1)
	$$(SIGNOFF) run signoff/euraquilo_olt_ihp_$(1).toml --only lock,design,bench --out $$(SIGNOFF_OUT)/function-eco-reference-$(1)

.PHONY: eco-source-$(1) eco-synth-$(1) eco-layout-$(1) eco-edit-$(1) eco-route-$(1) eco-equiv-$(1) eco-checks-$(1) function-eco-$(1) \
  function-eco-reference-$(1) handoff-release-$$(eco_number_$(1))
endef
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_release_targets,$(release))))

# Hand-off views of the latest release
ifeq ($(ECO_LATEST),)
handoff: synth layout-final
	@$(MAKE) --no-print-directory HANDOFF_BUILD=build/handoff HANDOFF_RELEASE=$(MAIN_RELEASE) handoff-views
else
handoff: eco-layout-$(ECO_LATEST)
	@$(call eco_make,$(ECO_LATEST)) HANDOFF_BUILD=build/handoff HANDOFF_RELEASE=$(eco_number_$(ECO_LATEST)) handoff-views
endif

.PHONY: handoff

# Pass-over of a shut-in spare by the edit stage
# The case's fix takes one nand2 for a join point in the register unit. The edit on a copy of
# the base finds the nearest free nand2 and the next nearest. Held metal of another net is then
# drawn over one input of the nearest on a second copy, and the edit there must find that pin
# shut in on trial, write the spare to eco_blocked.txt, pass it over and take the next nearest.
# PASS_OVER_DRAW=0 draws no metal, as the case that must fail.
PASS_OVER_BUILD ?= build/eco_pass_over
PASS_OVER_CASE := tests/cases/eco_pass_over
PASS_OVER_SOURCE := $(ECO_BASE_LAYOUT)/final.def
PASS_OVER_GATE := probe
# Input B lies at the nand2's edge away from its cluster neighbour in the 3.1 layout. Metal over
# input A there also covers the SCE pin of the clock gate beside it, which shares the tie net,
# and the tie net then cannot be routed again (design review N3).
PASS_OVER_PIN := B
PASS_OVER_DRAW ?= 1

# Run the edit stage on one copy, as $(call pass_over_edit,COPY), with its output in COPY/edit.out
pass_over_edit = $(MAKE) --no-print-directory ECO_FIX=$(PASS_OVER_CASE)/fix.tcl ECO_BASE_LAYOUT=$(PASS_OVER_BUILD)/$(1)/base \
  LAYOUT_BUILD=$(PASS_OVER_BUILD)/$(1)/layout $(PASS_OVER_BUILD)/$(1)/layout/eco_edit.odb > $(PASS_OVER_BUILD)/$(1)/edit.out 2>&1; \
  status=$$?; sed 's/^/  /' $(PASS_OVER_BUILD)/$(1)/edit.out; test $$status -eq 0

# Spare of the case's gate in one copy's edit log, and the next nearest, as SPARE or NEXT
pass_over_taken = sed -n 's/^eco: $(PASS_OVER_GATE) takes \(spare_[0-9a-z_]*\) .*, next nearest \(spare_[0-9a-z_]*\) .*/\$(2)/p' \
  $(PASS_OVER_BUILD)/$(1)/layout/eco_edit.log

eco-pass-over: $(PASS_OVER_SOURCE) $(ECO_BASE_FINGERPRINT) $(PASS_OVER_CASE)/fix.tcl tests/cases/spares/shut_in/draw_held_metal.tcl \
  flow/eco_spares.tcl flow/eco_route.tcl
	@rm -rf $(PASS_OVER_BUILD)
	@mkdir -p $(PASS_OVER_BUILD)/nearest/base $(PASS_OVER_BUILD)/blocked/base
	@cp $(PASS_OVER_SOURCE) $(PASS_OVER_BUILD)/nearest/base/final.def
	@echo "pass_over: edit on a copy of $(PASS_OVER_SOURCE)"
	@$(call pass_over_edit,nearest) || { echo "pass_over: FAIL the edit on the unchanged copy failed"; exit 1; }
	@test ! -f $(PASS_OVER_BUILD)/nearest/layout/eco_blocked.txt \
	  || { echo "pass_over: FAIL the unchanged copy already passes over $$(cut -f1 $(PASS_OVER_BUILD)/nearest/layout/eco_blocked.txt)"; exit 1; }
	@nearest=$$($(call pass_over_taken,nearest,1)); next=$$($(call pass_over_taken,nearest,2)); \
	test -n "$$nearest" -a -n "$$next" || { echo "pass_over: FAIL the edit log names no spare for $(PASS_OVER_GATE)"; exit 1; }; \
	echo "pass_over: the nearest free spare of the gate's kind is $$nearest, the next nearest $$next"; \
	if [ "$(PASS_OVER_DRAW)" = 1 ]; then \
	  DRAW_DEF=$(PASS_OVER_SOURCE) DRAW_OUTPUT=$(PASS_OVER_BUILD)/blocked/base/final.def DRAW_SPARE=$$nearest \
	    DRAW_PINS=$(PASS_OVER_PIN) DRAW_AVOID=$(PASS_OVER_BUILD)/nearest/layout/eco_nets.txt \
	    $(LAYOUT_RUN) tests/cases/spares/shut_in/draw_held_metal.tcl > $(PASS_OVER_BUILD)/draw.log 2>&1 \
	    || { tail -5 $(PASS_OVER_BUILD)/draw.log; echo "pass_over: FAIL no metal could be drawn"; exit 1; }; \
	  grep '^draw:' $(PASS_OVER_BUILD)/draw.log; \
	else \
	  echo "pass_over: no held metal drawn"; \
	  cp $(PASS_OVER_SOURCE) $(PASS_OVER_BUILD)/blocked/base/final.def; \
	fi; \
	echo "pass_over: edit on the drawn copy"; \
	$(call pass_over_edit,blocked) || { echo "pass_over: FAIL the edit on the drawn copy failed"; exit 1; }; \
	failed=0; \
	if grep -q "^eco route: no access point for $$nearest/$(PASS_OVER_PIN) " $(PASS_OVER_BUILD)/blocked/edit.out; then \
	  echo "pass_over: the trial route found $$nearest/$(PASS_OVER_PIN) shut in"; \
	else echo "pass_over: FAIL the trial route found no pin of $$nearest shut in"; failed=1; fi; \
	if grep -qP "^$$nearest\t$(PASS_OVER_PIN)$$" $(PASS_OVER_BUILD)/blocked/layout/eco_blocked.txt 2>/dev/null; then \
	  echo "pass_over: eco_blocked.txt names $$nearest/$(PASS_OVER_PIN)"; \
	else echo "pass_over: FAIL eco_blocked.txt does not name $$nearest/$(PASS_OVER_PIN)"; failed=1; fi; \
	if grep -q "^eco: $$nearest passed over" $(PASS_OVER_BUILD)/blocked/layout/eco_edit.log; then \
	  echo "pass_over: the edit passed over $$nearest"; \
	else echo "pass_over: FAIL the edit did not pass over $$nearest"; failed=1; fi; \
	taken=$$($(call pass_over_taken,blocked,1)); \
	if [ "$$taken" = "$$next" ]; then echo "pass_over: the edit took $$taken, the next nearest"; \
	else echo "pass_over: FAIL the edit took $${taken:-no spare}, not the next nearest $$next"; failed=1; fi; \
	test $$failed -eq 0 && echo "pass_over: PASS"

# Show the pass-over check failing when no held metal is drawn
# The make is named through a variable, so that make -n only prints this recipe.
pass_over_make = $(MAKE) --no-print-directory
eco-pass-over-cases:
	@echo "pass_over: case with no held metal drawn"
	@mkdir -p $(dir $(PASS_OVER_BUILD))
	@$(pass_over_make) eco-pass-over PASS_OVER_DRAW=0 PASS_OVER_BUILD=$(PASS_OVER_BUILD)_undrawn \
	  > $(PASS_OVER_BUILD)_undrawn.log 2>&1; \
	status=$$?; grep -E '^pass_over: (FAIL|PASS|no held)' $(PASS_OVER_BUILD)_undrawn.log; \
	test $$status -ne 0 && grep -q '^pass_over: FAIL' $(PASS_OVER_BUILD)_undrawn.log \
	  || { echo "pass_over: the check passed with no held metal drawn"; exit 1; }

.PHONY: eco-pass-over eco-pass-over-cases
