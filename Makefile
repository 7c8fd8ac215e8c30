# euraquilo-olt build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include mk/synth.mk
include mk/layout.mk
include mk/checks.mk
include mk/compare.mk
include mk/handoff.mk
include mk/gating.mk
include mk/enable_corner.mk
include mk/power.mk
include mk/release.mk
include mk/base.mk
include mk/eco.mk
include mk/bench.mk

SIGNOFF ?= signoff
MAIN_CONFIG := signoff/euraquilo_olt.toml
REFERENCE_CONFIG := signoff/euraquilo_olt_ihp.toml
SIGNOFF_OUT := build/signoff
# Add --record to renew runs/signoff.csv from a sign-off run
SIGNOFF_RUN_FLAGS ?=

help:
	@echo "make ci             the checks of every landing"
	@echo "make function       lock, design, bench, coverage and mutants on the RTL"
	@echo "make synth          synthesis on sky130 and IHP SG13G2"
	@echo "make layout-place   floorplan to detailed placement"
	@echo "make layout-report  placed timing, density by region, trial global and detailed route"
	@echo "make spare-report   spare clusters, their mix, reach and shut-in spares on the placed layout (SPARE_DEF for another)"
	@echo "make layout-final   clock tree, routing, finish: final DEF, netlist, SPEF and GDS"
	@echo "make gating-check   clock gating report of the final layout"
	@echo "make eco-pass-over  the ECO edit stage passing over a spare that held metal shuts in, on a copy of the final DEF"
	@echo "make handoff        release 3.1 views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC by mode, spares, manifest"
	@echo "make power-split    where the power of a sign-off run goes (POWER_RUN)"
	@echo "make power-banks    flop and clock power by unit and register bank of a sign-off run, and the gated estimate"
	@echo "make signoff        every result from a clean build, then the sign-off command and the own checks"
	@echo "make rebuild-2.1    releases 2.0 and 2.1 rebuilt and signed off from the release 2.1 commit, in build/rebuild-2.1"
	@echo "make lef-compare    outline, pins and keep-out of the hand-off LEF against the rebuilt 2.1 one"
	@echo "make check-reset-x-2.0  the four-state pointer case on the release 2.0 RTL, which must fail"
	@echo "make check-reset-ram    the line reset reaches the node state RAM only at clock edges, on both kits' netlists"

# Function checks on the RTL
function-main:
	$(SIGNOFF) run $(MAIN_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function-main

function-reference:
	$(SIGNOFF) run $(REFERENCE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function-reference

function: function-main function-reference

# Prove the scan-stitched netlist of global placement equal to the RTL
PLACED_NETLIST ?= $(LAYOUT_BUILD)/5_scan_stitch.v
PLACED_EQUIV := $(LAYOUT_BUILD)/equiv
LAYOUT_FILLER_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*

# The netlist is the first prerequisite.
define placed_equivalence_job
$(EQUIV_JOB) --folder $(@D) --top $(SYNTH_TOP) \
  --file-lists '$(SYNTH_FILE_LISTS_sky130)' --liberty '$(SYNTH_LIBERTY_sky130)' \
  --netlist $< --hints $(SYNTH_BUILD)/sky130/hints --register-record $(SYNTH_BUILD)/sky130/registers.tsv \
  --clocks '$(EQUIV_CLOCKS)' --constants 'scan_en=0' --remove-ports 'scan_out' \
  --ignored-cells '$(LAYOUT_FILLER_CELLS)' --threads $(TOOL_THREADS) --budget $(EQUIV_BUDGET_S)
endef

$(PLACED_EQUIV)/job.yaml: $(PLACED_NETLIST) $(SYNTH_BUILD)/sky130/$(SYNTH_TOP).v $(SYNTH_BUILD)/sky130/registers.tsv \
  tools/equiv_job.py
	$(placed_equivalence_job)

equiv-placed: $(PLACED_EQUIV)/equiv.pass

# Constraints and taps of the placed design, and the reference netlist, before routing
early-main: $(LAYOUT_BUILD)/5_scan_stitch.def
	$(SIGNOFF) run $(MAIN_CONFIG) --early $< --out $(SIGNOFF_OUT)/early-main

early-reference: $(SYNTH_BUILD)/ihp/check.txt
	$(SIGNOFF) run $(REFERENCE_CONFIG) --early $(SYNTH_BUILD)/ihp/$(SYNTH_TOP).v --out $(SIGNOFF_OUT)/early-reference

early: early-main early-reference

# Checks of every landing
CI_STEPS := \
  function-main function-reference \
  synth check-reset-ram check-reset-ram-cases layout-global equiv-placed early \
  layout-check layout-check-cases \
  spare-report spare-report-cases \
  check-reset-x check-scan-shift check-cases \
  fault-patches fault-patches-cases bench-channels3
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of release 3.1 and its IHP reference, and the project's own checks
# The own checks run first, then the sign-off command, then the hand-off and what reads the
# sign-off run. A release run adds SIGNOFF_RUN_FLAGS=--release.
SIGNOFF_CHECKS := \
  check-reset-x check-reset-x-layout check-scan-shift check-cases check-reset-ram check-reset-ram-cases \
  layout-check layout-check-cases \
  spare-report-final spare-report-cases spare-shut-in-cases spare-access-router \
  compare-netlists compare-netlists-cases measure-clocks measure-clocks-cases pin-table-check pin-table-cases \
  size-channels layout-report-routed gating-check gating-check-cases enable-corner enable-corner-netlist \
  base-fingerprint-check base-fingerprint-cases \
  eco-pass-over eco-pass-over-cases
SIGNOFF_RUNS := signoff-main signoff-reference
SIGNOFF_AFTER := handoff lef-compare-cases worst-paths
# Cores of each sign-off run, pinned so that runs repeat
SIGNOFF_JOBS ?= 15
signoff: synth layout-final
	@failed=0; \
	for step in $(SIGNOFF_CHECKS) $(SIGNOFF_RUNS) $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$step || { failed=1; echo "signoff: $$step FAILED"; }; \
	done; \
	test $$failed -eq 0

signoff-main:
	$(SIGNOFF) run $(MAIN_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

signoff-reference:
	$(SIGNOFF) run $(REFERENCE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,size --out $(SIGNOFF_OUT)/reference

# Worst setup paths at the slow corner and hold paths at the fast one, from the sign-off run
WORST_PATH_RUN := $(SIGNOFF_OUT)/$(basename $(notdir $(MAIN_CONFIG)))
worst-paths:
	@set -o pipefail; echo "worst paths of $(WORST_PATH_RUN)"; \
	python3 scripts/worst_paths.py --timing $(WORST_PATH_RUN)/timing | tee $(WORST_PATH_RUN)/worst_paths.txt

.PHONY: signoff signoff-main signoff-reference worst-paths help function function-main function-reference equiv-placed early \
  early-main early-reference ci
