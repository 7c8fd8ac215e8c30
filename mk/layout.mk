# Layout from floorplan to GDS

LAYOUT_BUILD := build/layout
LAYOUT_NETLIST ?= build/synth/sky130/euraquilo_olt.v
LAYOUT_VERSION ?= $(TOOL_VERSIONS)
OPENROAD ?= openroad
LAYOUT_STAGES := 1_floorplan 2_power 3_scan_swap 3_spares 4_place_global 5_scan_stitch 6_place_detail 7_clock_tree \
  8_route_global 9_route_detail 10_finish
LAYOUT_CONSTRAINTS := constraints/func.sdc constraints/common.tcl

# Settings sections that each stage reads
layout_sections_1_floorplan := Design|Kit views|Floorplan|Regions, by instance name|Pins
layout_sections_2_power := Power grid
layout_sections_3_scan_swap := Scan
layout_sections_3_spares := Kit views|Floorplan|Spares
layout_sections_4_place_global := Placement
layout_sections_5_scan_stitch := Scan
layout_sections_6_place_detail := Placement
layout_sections_7_clock_tree := Placement|Clock tree
layout_sections_8_route_global := Kit views|Placement|Clock tree|Global route
layout_sections_9_route_detail := Kit views|Placement|Clock tree
layout_sections_10_finish := Kit views|Power grid|Finish
layout_sections_report_final := Finish
layout_sections_report_placement := Placement|Global route|Report
layout_sections_report_route_trial := Placement|Global route

# Files whose content each stage reads besides its script and common.tcl
layout_reads_1_floorplan := $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS)
layout_reads_2_power := $(LAYOUT_BUILD)/1_floorplan.odb
layout_reads_3_scan_swap := $(LAYOUT_BUILD)/2_power.odb
layout_reads_3_spares := $(LAYOUT_BUILD)/3_scan_swap.odb
layout_reads_4_place_global := $(LAYOUT_BUILD)/3_spares.odb $(LAYOUT_CONSTRAINTS)
layout_reads_5_scan_stitch := $(LAYOUT_BUILD)/4_place_global.odb $(LAYOUT_CONSTRAINTS)
layout_reads_6_place_detail := $(LAYOUT_BUILD)/5_scan_stitch.odb $(LAYOUT_CONSTRAINTS)
layout_reads_7_clock_tree := $(LAYOUT_BUILD)/6_place_detail.odb $(LAYOUT_CONSTRAINTS)
layout_reads_8_route_global := $(LAYOUT_BUILD)/7_clock_tree.odb $(LAYOUT_CONSTRAINTS)
layout_reads_9_route_detail := $(LAYOUT_BUILD)/8_route_global.odb $(LAYOUT_CONSTRAINTS) flow/check_antennas.tcl
layout_reads_10_finish := $(LAYOUT_BUILD)/9_route_detail.odb $(LAYOUT_CONSTRAINTS) flow/merge_gds.py
layout_reads_report_final := $(LAYOUT_BUILD)/10_finish.odb $(LAYOUT_CONSTRAINTS)
layout_reads_report_placement := $(LAYOUT_BUILD)/6_place_detail.odb $(LAYOUT_CONSTRAINTS)
layout_reads_report_route_trial := $(LAYOUT_BUILD)/6_place_detail.odb $(LAYOUT_CONSTRAINTS)

# Print the settings sections of one stage
# A section starts at a comment line after a blank line, so comments inside a section stay in it.
layout_settings = awk -v wanted='$(layout_sections_$(1))' \
  'BEGIN { n = split(wanted, names, "|"); for (i = 1; i <= n; i++) keep["\# " names[i]] = 1 } \
   /^\# / && previous == "" { on = ($$0 in keep) } { if (on) print; previous = $$0 }' flow/settings.tcl

# Hash the inputs of one stage
# The hash file is rewritten only when a content, a setting or the tool's version changes,
# so a stage runs again by content and never by date. A missing input fails here.
define layout_inputs
$(LAYOUT_BUILD)/$(1).inputs: $(filter $(LAYOUT_BUILD)/%,$(layout_reads_$(1))) FORCE
	@mkdir -p $$(@D)
	@{ $$(LAYOUT_VERSION) 2>&1; \
	   sha256sum flow/$(1).tcl flow/common.tcl $(layout_reads_$(1)); \
	   $$(call layout_settings,$(1)) | sha256sum; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: inputs of $(1) changed"; fi
endef
$(foreach stage,$(LAYOUT_STAGES) report_placement report_route_trial report_final,$(eval $(call layout_inputs,$(stage))))

# Run one stage
# A stage that fails leaves no database, and the end of its log is shown.
$(LAYOUT_BUILD)/%.odb: $(LAYOUT_BUILD)/%.inputs
	@rm -f $@
	@echo "layout: $*"
	@start=$$(date +%s); \
	LAYOUT_BUILD=$(LAYOUT_BUILD) NETLIST=$(LAYOUT_NETLIST) $(LAYOUT_RUN) flow/$*.tcl > $(LAYOUT_BUILD)/$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$*.log; rm -f $@; exit 1; }; \
	echo "layout: $* done in $$(( $$(date +%s) - start )) s"
	@test -f $@

$(LAYOUT_BUILD)/3_scan_swap.def: $(LAYOUT_BUILD)/3_scan_swap.odb
	@test -f $@
$(LAYOUT_BUILD)/3_spares.def: $(LAYOUT_BUILD)/3_spares.odb
	@test -f $@
$(LAYOUT_BUILD)/5_scan_stitch.def: $(LAYOUT_BUILD)/5_scan_stitch.odb
	@test -f $@
$(LAYOUT_BUILD)/6_place_detail.def: $(LAYOUT_BUILD)/6_place_detail.odb
	@test -f $@
$(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/final.gds $(LAYOUT_BUILD)/final.v: $(LAYOUT_BUILD)/10_finish.odb
	@test -f $@

# Report placed timing, density by region, chains and a trial global route
$(LAYOUT_BUILD)/reports/placement.rpt: $(LAYOUT_BUILD)/report_placement.inputs
	@rm -f $@
	@echo "layout: placement report"
	@LAYOUT_BUILD=$(LAYOUT_BUILD) $(LAYOUT_RUN) flow/report_placement.tcl > $(LAYOUT_BUILD)/report_placement.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/report_placement.log; rm -f $@; exit 1; }
	@grep -E '^setup|^electrical|^south_band|^whole_core|^Total|^chain|^scan enable' $@

# Measure the regions again on the routed design, after the tree and every repair
# An ECO's layout has no route stage of its own and is measured on its finished database.
ROUTED_REPORT_STAGE ?= 9_route_detail
$(LAYOUT_BUILD)/reports/$(ROUTED_REPORT_STAGE).rpt: $(LAYOUT_BUILD)/$(ROUTED_REPORT_STAGE).odb flow/report_placement.tcl flow/common.tcl \
  flow/settings.tcl
	@rm -f $@
	@echo "layout: routed region report"
	@LAYOUT_BUILD=$(LAYOUT_BUILD) REPORT_STAGE=$(ROUTED_REPORT_STAGE) $(LAYOUT_RUN) flow/report_placement.tcl \
	  > $(LAYOUT_BUILD)/report_routed.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/report_routed.log; rm -f $@; exit 1; }
	@grep -E '^south_band|^whole_core' $@

# Route the placed design on trial, to see that the arrangement routes before the clock tree
$(LAYOUT_BUILD)/reports/route_trial.rpt: $(LAYOUT_BUILD)/report_route_trial.inputs
	@rm -f $@
	@echo "layout: trial route"
	@LAYOUT_BUILD=$(LAYOUT_BUILD) $(LAYOUT_RUN) flow/report_route_trial.tcl > $(LAYOUT_BUILD)/report_route_trial.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/report_route_trial.log; rm -f $@; exit 1; }
	@grep '^violations' $@

# Time the final layout at both corners on extracted wires
# Each corner is extracted by OpenROAD with the kit's rules for it, as sign-off extracts.
$(LAYOUT_BUILD)/reports/final.rpt: $(LAYOUT_BUILD)/report_final.inputs
	@rm -f $@
	@echo "layout: final report"
	@LAYOUT_BUILD=$(LAYOUT_BUILD) EXTRACTOR='$(OPENROAD)' $(LAYOUT_RUN) flow/report_final.tcl > $(LAYOUT_BUILD)/report_final.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/report_final.log; rm -f $@; exit 1; }
	@grep '^final' $@

# Draw a layout
# The picture comes from a DEF, since the drawing tool cannot read the layout tool's database.
define layout_picture
@mkdir -p $(@D)
@rm -f $@
@echo "layout: picture $(@F)"
@PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl \
  > $(LAYOUT_BUILD)/picture.log 2>&1 || { tail -5 $(LAYOUT_BUILD)/picture.log; exit 1; }
@test -s $@ || { echo "layout: no picture written"; exit 1; }
endef
$(LAYOUT_BUILD)/reports/placed.png: $(LAYOUT_BUILD)/6_place_detail.def flow/picture.tcl flow/settings.tcl
	$(layout_picture)
$(LAYOUT_BUILD)/reports/final.png: $(LAYOUT_BUILD)/final.def flow/picture.tcl flow/settings.tcl
	$(layout_picture)

# Hold the placed design and the settings to the floorplan and scan targets
# Start utilization is measured on the scan-inserted netlist with its spares, before placement.
LAYOUT_CHECK_STAGE ?= 6_place_detail
LAYOUT_START_DEF ?= $(LAYOUT_BUILD)/3_spares.def
$(LAYOUT_BUILD)/check_floorplan.txt: $(LAYOUT_BUILD)/$(LAYOUT_CHECK_STAGE).def $(LAYOUT_START_DEF) scripts/check_floorplan.tcl \
  flow/settings.tcl
	@rm -f $@
	@FLOORPLAN_DEF=$< FLOORPLAN_START_DEF=$(LAYOUT_START_DEF) FLOORPLAN_RELEASED_DEF=$(FLOORPLAN_RELEASED_DEF) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check:| +chain)' $@.log; test $$status -eq 0 && grep -q '^check: PASS' $@.log
	@grep -E '^(ok|FAIL|check:| +chain)' $@.log > $@

# Show the check failing on each bad input
layout-check-cases: $(LAYOUT_BUILD)/$(LAYOUT_CHECK_STAGE).def $(LAYOUT_START_DEF) scripts/check_floorplan.tcl
	@for case in tests/cases/floorplan/*.tcl; do \
	  echo "floorplan case $$case"; \
	  FLOORPLAN_DEF=$< FLOORPLAN_START_DEF=$(LAYOUT_START_DEF) FLOORPLAN_CASE=$$case \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(LAYOUT_BUILD)/case.log 2>&1 && { echo "check passed a bad input: $$case"; exit 1; }; \
	  grep -E '^FAIL' $(LAYOUT_BUILD)/case.log || { tail -5 $(LAYOUT_BUILD)/case.log; exit 1; }; \
	done

# Spare cells of the placed layout, or of another given as SPARE_DEF
# Exit 1 is a logic cell out of reach, a spare lost or a spare connected only in part, and 2 a
# report that could not run. SPARE_TIED_INPUTS names inputs, as spare_<cluster>_<kind>_<n>/PIN,
# that a used spare keeps on its tie net by intent. The report also judges the pin access of
# every free spare and writes the shut-in ones to SPARE_ACCESS_FILE, for the spare list.
SPARE_DEF ?= $(LAYOUT_BUILD)/$(LAYOUT_CHECK_STAGE).def
SPARE_ACCESS_FILE ?= $(LAYOUT_BUILD)/reports/spare_access_$(notdir $(basename $(SPARE_DEF))).txt
SPARE_ACCESS_FINAL := $(LAYOUT_BUILD)/reports/spare_access_final.txt
SPARE_TIED_INPUTS ?=
SPARE_CASES := $(wildcard tests/cases/spares/*.tcl)
SPARE_SOUND_CASES := $(wildcard tests/cases/spares/sound/*.tcl)
spare_report = SPARE_DEF=$(1) SPARE_CASE=$(2) SPARE_ACCESS=$(3) SPARE_TIED_INPUTS='$(SPARE_TIED_INPUTS)' \
  $(LAYOUT_RUN) scripts/spare_report.tcl > $(4) 2>&1
spare_summary = grep -E '^spares: (reading|applying|case|judging|wrote|[0-9]+ (clusters|free|metal))' $(1); sed -n '/^Mix/,$$p' $(1)

spare-report: $(SPARE_DEF) scripts/spare_report.tcl flow/settings.tcl
	@mkdir -p $(LAYOUT_BUILD)/reports
	@rm -f $(SPARE_ACCESS_FILE)
	@$(call spare_report,$(SPARE_DEF),,$(SPARE_ACCESS_FILE),$(LAYOUT_BUILD)/reports/spares.rpt); \
	  status=$$?; $(call spare_summary,$(LAYOUT_BUILD)/reports/spares.rpt); \
	  test $$status -eq 0 && grep -q '^check: PASS' $(LAYOUT_BUILD)/reports/spares.rpt || { rm -f $(SPARE_ACCESS_FILE); exit 1; }

spare-report-final:
	@$(MAKE) --no-print-directory spare-report SPARE_DEF=$(LAYOUT_BUILD)/final.def SPARE_ACCESS_FILE=$(SPARE_ACCESS_FINAL)

$(SPARE_ACCESS_FINAL): $(LAYOUT_BUILD)/final.def scripts/spare_report.tcl flow/settings.tcl
	@$(MAKE) --no-print-directory spare-report-final
	@test -f $@

# Show the report failing on each bad input, and passing with each spare taken soundly in sound/
spare-report-cases: $(SPARE_DEF) scripts/spare_report.tcl
	@test -n "$(SPARE_CASES)" || { echo "spares: no cases in tests/cases/spares"; exit 1; }
	@for case in $(SPARE_CASES); do \
	  echo "spares: case $$case"; \
	  $(call spare_report,$(SPARE_DEF),$$case,,$(LAYOUT_BUILD)/spares_case.log); \
	  status=$$?; grep -E '^(spares: case|FAIL|check:)' $(LAYOUT_BUILD)/spares_case.log; \
	  test $$status -eq 1 && grep -q '^check: FAIL' $(LAYOUT_BUILD)/spares_case.log \
	    || { echo "spares: case $$case gave exit $$status, not a failed check"; exit 1; }; \
	done
	@for case in $(SPARE_SOUND_CASES); do \
	  echo "spares: case $$case"; \
	  $(call spare_report,$(SPARE_DEF),$$case,,$(LAYOUT_BUILD)/spares_case.log); \
	  status=$$?; grep -E '^(spares: case|FAIL|check:)' $(LAYOUT_BUILD)/spares_case.log; \
	  sed -n '/^Used spares/,/^$$/p' $(LAYOUT_BUILD)/spares_case.log | grep '^spare_'; \
	  test $$status -eq 0 && grep -q '^check: PASS' $(LAYOUT_BUILD)/spares_case.log \
	    || { echo "spares: case $$case gave exit $$status, not a passed check"; exit 1; }; \
	done

# Show the report and the spare list naming each planted shut-in spare
# Each line of covered.txt names a free spare and the pins to cover, or none for every pin. Held
# metal of another net is drawn over them on a copy of the final DEF, and the report must find
# exactly those spares and pins shut in beyond the ones of the final DEF itself, and the list
# must name them.
SPARE_SHUT_IN := tests/cases/spares/shut_in
SPARE_SHUT_IN_WORK := $(LAYOUT_BUILD)/spare_shut_in
SPARE_RELEASE_2_0_DEF ?= $(REBUILD_2_1_SOURCE)/build/layout/final.def
SPARE_LIST_RUN = python3 scripts/spare_list.py --lef $(SPARE_CELL_LEF)

# Judge one layout and compare its shut-in spares, as $(call spare_shut_in_check,DEF,WANTED,NAME)
# WANTED holds lines of spare and comma-separated pins, and must equal the access file's list.
# The list must name each of them shut in.
define spare_shut_in_check
$(call spare_report,$(1),,$(SPARE_SHUT_IN_WORK)/$(3).access,$(SPARE_SHUT_IN_WORK)/$(3).rpt); \
  status=$$?; grep -E '^spares: [0-9]+ free spares shut in' $(SPARE_SHUT_IN_WORK)/$(3).rpt; \
  test $$status -eq 0 -a -f $(SPARE_SHUT_IN_WORK)/$(3).access \
    || { tail -3 $(SPARE_SHUT_IN_WORK)/$(3).rpt; echo "spares: FAIL the report did not pass on $(1)"; exit 1; }; \
  sed -n 's/^shut_in //p' $(SPARE_SHUT_IN_WORK)/$(3).access | sort > $(SPARE_SHUT_IN_WORK)/$(3).found; \
  grep -v -e '^#' -e '^$$' $(2) | sort | diff - $(SPARE_SHUT_IN_WORK)/$(3).found > $(SPARE_SHUT_IN_WORK)/$(3).diff \
    || { sed 's/^/  /' $(SPARE_SHUT_IN_WORK)/$(3).diff; echo "spares: FAIL the report's shut-in spares of $(1) differ from $(2)"; exit 1; }; \
  $(SPARE_LIST_RUN) --def $(1) --access $(SPARE_SHUT_IN_WORK)/$(3).access --output $(SPARE_SHUT_IN_WORK)/$(3).list \
    > $(SPARE_SHUT_IN_WORK)/$(3).list.log; \
  status=$$?; grep -E 'shut in|FAIL|cannot' $(SPARE_SHUT_IN_WORK)/$(3).list.log; \
  test $$status -eq 0 || { echo "spares: FAIL the spare list gave exit $$status on $(1)"; exit 1; }; \
  while read -r spare pins; do \
    grep -q "^spare_list: $$spare is shut in at $$(echo $$pins | sed 's/,/, /g')," $(SPARE_SHUT_IN_WORK)/$(3).list.log \
      && grep -qE "^$$spare +.* shut $$pins$$" $(SPARE_SHUT_IN_WORK)/$(3).list \
      || { echo "spares: FAIL the spare list does not name $$spare shut in at $$pins"; exit 1; }; \
  done < <(grep -v -e '^#' -e '^$$' $(2))
endef

# Route every free spare's pins on a scratch copy, as $(call spare_router_check,DEF,WANTED,NAME)
# The pins that the router finds no access point for must be exactly those in WANTED.
define spare_router_check
ROUTER_DEF=$(1) ROUTER_OUTPUT=$(SPARE_ROUTER_WORK)/$(3).txt ROUTER_WORK=$(SPARE_ROUTER_WORK)/$(3) \
  $(LAYOUT_RUN) scripts/spare_router_access.tcl > $(SPARE_ROUTER_WORK)/$(3).log 2>&1 \
  || { tail -5 $(SPARE_ROUTER_WORK)/$(3).log; echo "spares: FAIL the router's pin access could not be found on $(1)"; exit 1; }; \
  grep -E '^router: [0-9]+ free spares without' $(SPARE_ROUTER_WORK)/$(3).log; \
  grep -v -e '^#' -e '^$$' $(2) | sort | diff - <(sort $(SPARE_ROUTER_WORK)/$(3).txt) > $(SPARE_ROUTER_WORK)/$(3).diff \
    || { sed 's/^/  /' $(SPARE_ROUTER_WORK)/$(3).diff; echo "spares: FAIL the router's shut-in spares of $(1) differ from $(2)"; exit 1; }
endef
SPARE_ROUTER_WORK := $(LAYOUT_BUILD)/spare_router

# Hold the report's shut-in spares of the final DEF to the router's own test
spare-access-router: $(SPARE_ACCESS_FINAL) $(LAYOUT_BUILD)/final.def scripts/spare_router_access.tcl
	@mkdir -p $(SPARE_ROUTER_WORK)
	@sed -n 's/^shut_in //p' $(SPARE_ACCESS_FINAL) > $(SPARE_ROUTER_WORK)/final_report.txt
	@$(call spare_router_check,$(LAYOUT_BUILD)/final.def,$(SPARE_ROUTER_WORK)/final_report.txt,final)
	@echo "spares: the router finds the report's $$(wc -l < $(SPARE_ROUTER_WORK)/final_report.txt) shut-in spares and no other"

spare-shut-in-cases: $(SPARE_ACCESS_FINAL) $(LAYOUT_BUILD)/final.def $(SPARE_SHUT_IN)/covered.txt $(SPARE_SHUT_IN)/draw_held_metal.tcl \
  scripts/spare_report.tcl scripts/spare_list.py
	@rm -rf $(SPARE_SHUT_IN_WORK)
	@mkdir -p $(SPARE_SHUT_IN_WORK)
	@cp $(LAYOUT_BUILD)/final.def $(SPARE_SHUT_IN_WORK)/drawn.def
	@sed -n 's/^shut_in //p' $(SPARE_ACCESS_FINAL) > $(SPARE_SHUT_IN_WORK)/wanted.txt
	@grep -v '^#' $(SPARE_SHUT_IN)/covered.txt | while read -r spare pins; do \
	  test -n "$$spare" || continue; \
	  ! grep -q "^$$spare " $(SPARE_SHUT_IN_WORK)/wanted.txt \
	    || { echo "spares: FAIL $$spare is shut in already, so the case would show nothing"; exit 1; }; \
	  DRAW_DEF=$(SPARE_SHUT_IN_WORK)/drawn.def DRAW_OUTPUT=$(SPARE_SHUT_IN_WORK)/drawn.def DRAW_SPARE=$$spare DRAW_PINS="$$pins" \
	    $(LAYOUT_RUN) $(SPARE_SHUT_IN)/draw_held_metal.tcl > $(SPARE_SHUT_IN_WORK)/draw.log 2>&1 \
	    || { tail -5 $(SPARE_SHUT_IN_WORK)/draw.log; echo "spares: FAIL no metal could be drawn over $$spare"; exit 1; }; \
	  grep '^draw: met1' $(SPARE_SHUT_IN_WORK)/draw.log; \
	  echo "$$spare $$(sed -n 's/^draw: met1 of .* over [^/]*\/\([^,]*\),.*/\1/p' $(SPARE_SHUT_IN_WORK)/draw.log | sort | paste -sd,)" \
	    >> $(SPARE_SHUT_IN_WORK)/wanted.txt; \
	done
	@echo "spares: planted case on a copy of $(LAYOUT_BUILD)/final.def"
	@$(call spare_shut_in_check,$(SPARE_SHUT_IN_WORK)/drawn.def,$(SPARE_SHUT_IN_WORK)/wanted.txt,drawn)
	@echo "spares: the router on the planted copy"
	@rm -rf $(SPARE_ROUTER_WORK)/drawn*
	@mkdir -p $(SPARE_ROUTER_WORK)
	@$(call spare_router_check,$(SPARE_SHUT_IN_WORK)/drawn.def,$(SPARE_SHUT_IN_WORK)/wanted.txt,drawn)
	@sed -n 's/^shut_in //p' $(SPARE_ACCESS_FINAL) | sort | cmp -s - <(sort $(SPARE_ROUTER_WORK)/drawn.txt) \
	  && { echo "spares: FAIL the router's comparison passes the planted copy against the final DEF's report"; exit 1; } \
	  || echo "spares: the router's spares of the planted copy differ from the final DEF's report, as they must"
	@echo "spares: shut-in cases PASS"

.PHONY: spare-report spare-report-final spare-report-cases spare-shut-in-cases spare-access-router

# Supply feed points of the sign-off configuration
# The committed file is generated from the grid stage's database. The check writes it again
# and fails when the committed one differs, so that a change of the grid cannot leave stale points.
POWER_SOURCES := signoff/euraquilo_olt.power.toml
POWER_SOURCES_BUILT := $(LAYOUT_BUILD)/reports/power_sources.toml
POWER_SOURCES_CASES := $(wildcard tests/cases/power_sources/*)
power_sources = LAYOUT_BUILD=$(LAYOUT_BUILD) SOURCES_FILE=$(1) SOURCES_CASE=$(2) $(LAYOUT_RUN) flow/supply_sources.tcl \
  > $(1).log 2>&1 || { tail -20 $(1).log; rm -f $(1); exit 1; }

$(POWER_SOURCES_BUILT): $(LAYOUT_BUILD)/2_power.odb flow/supply_sources.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call power_sources,$@)
	@grep '^sources:' $@.log

power-sources: $(POWER_SOURCES_BUILT)
	@cp $< $(POWER_SOURCES)
	@echo "sources: wrote $(POWER_SOURCES)"

power-sources-check: $(POWER_SOURCES_BUILT)
	@diff $(POWER_SOURCES) $< > $(LAYOUT_BUILD)/power_sources.diff \
	  || { head -20 $(LAYOUT_BUILD)/power_sources.diff; echo "sources: FAIL $(POWER_SOURCES) differs from the grid"; exit 1; }
	@echo "sources: $(POWER_SOURCES) matches the grid"

# Show the check failing on each bad input
# A Tcl case changes the grid before the points are found, and a TOML case stands for an edited file.
power-sources-cases: power-sources-check
	@test -n "$(POWER_SOURCES_CASES)" || { echo "sources: no cases in tests/cases/power_sources"; exit 1; }
	@for case in $(POWER_SOURCES_CASES); do \
	  echo "sources: case $$case"; \
	  committed=$(POWER_SOURCES); \
	  built=$(POWER_SOURCES_BUILT); \
	  if [ "$${case##*.}" = tcl ]; then \
	    built=$(LAYOUT_BUILD)/case_power_sources.toml; \
	    $(call power_sources,$$built,$$case); \
	  else \
	    committed=$$case; \
	  fi; \
	  ! diff $$committed $$built > $(LAYOUT_BUILD)/power_sources.diff || { echo "sources: check passed a bad input: $$case"; exit 1; }; \
	  head -4 $(LAYOUT_BUILD)/power_sources.diff; \
	done

layout-floorplan: $(LAYOUT_BUILD)/1_floorplan.odb
layout-power: $(LAYOUT_BUILD)/2_power.odb
layout-global: $(LAYOUT_BUILD)/5_scan_stitch.def
layout-place: $(LAYOUT_BUILD)/6_place_detail.def
layout-cts: $(LAYOUT_BUILD)/7_clock_tree.odb
layout-route-global: $(LAYOUT_BUILD)/8_route_global.odb
layout-route: $(LAYOUT_BUILD)/9_route_detail.odb
layout-finish: $(LAYOUT_BUILD)/10_finish.odb
layout-final: $(LAYOUT_BUILD)/10_finish.odb $(LAYOUT_BUILD)/reports/final.rpt $(LAYOUT_BUILD)/reports/final.png
layout-report: $(LAYOUT_BUILD)/reports/placement.rpt $(LAYOUT_BUILD)/reports/route_trial.rpt \
  $(LAYOUT_BUILD)/reports/placed.png
layout-check: $(LAYOUT_BUILD)/check_floorplan.txt
layout-report-routed: $(LAYOUT_BUILD)/reports/$(ROUTED_REPORT_STAGE).rpt

.PHONY: layout-floorplan layout-power layout-global layout-place layout-cts layout-route-global layout-route layout-finish layout-final layout-report layout-check layout-check-cases \
  power-sources power-sources-check power-sources-cases FORCE
FORCE:
.PRECIOUS: $(LAYOUT_BUILD)/%.inputs $(LAYOUT_BUILD)/%.odb
