# Power split of a sign-off run

POWER_RUN ?= build/signoff/euraquilo_olt
POWER_NETLIST ?= build/layout/final.v
POWER_BUILD ?= build/power
POWER_SPLIT := python3 scripts/power_split.py --netlist $(POWER_NETLIST) --limits signoff/euraquilo_olt.limits.toml \
  --record runs/signoff.csv
POWER_SPLIT_CASES = $(wildcard tests/cases/power_split/*.sed)

# Split the run's power by kind, unit and SRAM port, and estimate the gated SRAM clocks
power-split:
	@mkdir -p $(POWER_BUILD)
	@set -o pipefail; $(POWER_SPLIT) --run $(POWER_RUN) | tee $(POWER_BUILD)/power_split.txt

# Split flop and clock power by unit and register bank, and estimate the banks gated
power-banks:
	@mkdir -p $(POWER_BUILD)
	@set -o pipefail; $(POWER_SPLIT) --banks --run $(POWER_RUN) | tee $(POWER_BUILD)/power_banks.txt

# Show the split failing on each bad input
# Each case is a sed script whose first line names the run file that it edits. The other files
# are linked from the run. Only exit 1, a refused input, counts.
power-split-case:
	@test -n "$(POWER_SPLIT_CASES)" || { echo "power_split: no cases in tests/cases/power_split"; exit 1; }
	@for case in $(POWER_SPLIT_CASES); do \
	  name=$$(basename $$case .sed); \
	  edited=$$(sed -n '1s/^# //p' $$case); \
	  folder=$(POWER_BUILD)/case_$$name; \
	  echo "power_split: case $$name edits $$edited"; \
	  rm -rf $$folder; mkdir -p $$folder/power $$folder/activity $$folder/timing/func/ss_100C_1v60; \
	  for file in power/instances.tsv power/power.tcl activity/activity.tcl report.json timing/func/ss_100C_1v60/sta.tsv; do \
	    test -e $(POWER_RUN)/$$file || continue; \
	    ln -s $(abspath $(POWER_RUN))/$$file $$folder/$$file; \
	  done; \
	  test -L $$folder/$$edited || { echo "power_split: case $$name edits $$edited, which the run does not have"; exit 1; }; \
	  rm $$folder/$$edited; \
	  sed -f $$case $(POWER_RUN)/$$edited > $$folder/$$edited || exit 1; \
	  $(POWER_SPLIT) --banks --run $$folder | grep -E '^power_split: (FAIL|cannot)'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "power_split: case $$name gave exit $$status, not a refused input"; exit 1; }; \
	done

.PHONY: power-split power-split-case power-banks
