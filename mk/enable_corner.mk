# Channel enable corner (design review E9)

# The bench disables and re-enables channel 0 around the ends of bursts, sweeping both writes
# over the line edges, and counts the trials in which a burst already under way at the re-enable
# is delivered or counted, which the Interface rules out. Releases 1.0 and 1.1 failed it.
# The model package is taken from beside the swept RTL.
ENABLE_CORNER_BUILD = $(CHECKS_BUILD)/enable_corner
ENABLE_CORNER_BENCH := tests/cases/enable_corner/corner_tb.sv
ENABLE_CORNER_MODEL = $(patsubst ./%,%,$(dir $(SYNTH_RTL_ROOT))model/olt_model_pkg.sv)
ENABLE_CORNER_TRIALS = $(ENABLE_CORNER_BUILD)/stale_trials.txt
ENABLE_CORNER_NETLIST ?= $(LAYOUT_BUILD)/final.v
ENABLE_CORNER_NETLIST_BUILD ?= $(ENABLE_CORNER_BUILD)/netlist

# Run the bench in one folder and show its progress
# Use as $(call enable_corner_run,FOLDER,LOG,COMMAND,OPTIONS) with a simulation command of the
# checks. A run that stops or prints no result exits 2.
define enable_corner_run
start=$$(date +%s); \
$(subst {top},corner_tb,$(subst {list},$(1)/files.f,$(3))) $(4) \
  2>&1 | tee $(1)/$(2) | grep --line-buffered -E '^corner: (setup|replaying|progress)'; \
status=$${PIPESTATUS[0]}; \
echo "enable_corner: ran $$(( $$(date +%s) - start )) s with $(TOOL_THREADS) threads"; \
test $$status -eq 0 || { grep -iE 'fatal|error' $(1)/$(2) | head -5; exit 2; }; \
grep -E '^corner: [0-9]+ (trials|violations)' $(1)/$(2) | grep . || { echo "enable_corner: the run printed no result"; exit 2; }
endef

# Full sweep on the RTL
# The trials whose disable met a stale zero cycle are listed for the port-level run. The list is
# renamed into place only once the sweep has ended, so a broken sweep leaves none behind.
enable-corner:
	@mkdir -p $(ENABLE_CORNER_BUILD)
	@rm -f $(ENABLE_CORNER_TRIALS) $(ENABLE_CORNER_TRIALS).new
	@printf '%s\n' $(CHECK_MODELS) $(call synth_list_files,$(SYNTH_FILE_LISTS_sky130)) $(ENABLE_CORNER_MODEL) \
	  $(ENABLE_CORNER_BENCH) > $(ENABLE_CORNER_BUILD)/files.f
	@echo "enable_corner: sweep on $(SYNTH_RTL_ROOT) with $(ENABLE_CORNER_MODEL), log $(ENABLE_CORNER_BUILD)/sweep.log"
	@$(call enable_corner_run,$(ENABLE_CORNER_BUILD),sweep.log,$(CHECK_SIM_RTL),+trial_list=$(ENABLE_CORNER_TRIALS).new)
	@test $$(grep -cv '^#' $(ENABLE_CORNER_TRIALS).new) -gt 0 \
	  || { echo "enable_corner: FAIL no trial met a stale zero cycle, so the sweep missed the corner"; exit 1; }
	@mv $(ENABLE_CORNER_TRIALS).new $(ENABLE_CORNER_TRIALS)
	@echo "enable_corner: $$(grep -cv '^#' $(ENABLE_CORNER_TRIALS)) trials listed in $(ENABLE_CORNER_TRIALS)"
	@grep -qE '^corner: 0 violations' $(ENABLE_CORNER_BUILD)/sweep.log \
	  || { echo "enable_corner: FAIL a burst under way at the re-enable was delivered or counted"; exit 1; }
	@echo "enable_corner: PASS"

# Port-level replay on a netlist
# A flat netlist has no aligner signals, so the bench replays only the listed trials and judges
# them at the ports, in four states with the kit's cell models, scan_en and test_mode held low.
# Every replayed trial must meet its register acknowledges on the listed line edges.
enable-corner-netlist:
	@mkdir -p $(ENABLE_CORNER_NETLIST_BUILD)
	@test -s $(ENABLE_CORNER_NETLIST) || { echo "enable_corner: no netlist $(ENABLE_CORNER_NETLIST)"; exit 2; }
	@test -s $(ENABLE_CORNER_TRIALS) \
	  || { echo "enable_corner: no trial list $(ENABLE_CORNER_TRIALS), which make enable-corner writes"; exit 2; }
	@cp $(ENABLE_CORNER_TRIALS) $(ENABLE_CORNER_NETLIST_BUILD)/trials.txt
	@printf '%s\n' $(CHECK_MODELS) $(ENABLE_CORNER_NETLIST) $(ENABLE_CORNER_MODEL) $(ENABLE_CORNER_BENCH) \
	  > $(ENABLE_CORNER_NETLIST_BUILD)/files.f
	@echo "enable_corner: replay on $(ENABLE_CORNER_NETLIST), log $(ENABLE_CORNER_NETLIST_BUILD)/replay.log"
	@$(call enable_corner_run,$(ENABLE_CORNER_NETLIST_BUILD),replay.log,$(CHECK_SIM_NETLIST),-DENABLE_CORNER_PORTS \
	  +trial_list=$(ENABLE_CORNER_NETLIST_BUILD)/trials.txt)
	@grep -qE '^corner: [0-9]+ trials, .* 0 replays differ' $(ENABLE_CORNER_NETLIST_BUILD)/replay.log \
	  || { grep -m 5 MISMATCH $(ENABLE_CORNER_NETLIST_BUILD)/replay.log; \
	       echo "enable_corner: FAIL the replay left the listed line edges"; exit 1; }
	@grep -qE '^corner: 0 violations' $(ENABLE_CORNER_NETLIST_BUILD)/replay.log \
	  || { echo "enable_corner: FAIL a burst under way at the re-enable was delivered or counted"; exit 1; }
	@echo "enable_corner: PASS"

.PHONY: enable-corner enable-corner-netlist
