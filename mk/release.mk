# Rebuild of releases 2.0 and 2.1
# Release 2.1 is commit 9cb6177. Its own make signoff rebuilds and signs off 2.0 and its
# metal-only ECO 2.1 with the RTL, patches and scripts that made them, and its make handoff
# builds the 2.1 hand-off views. Releases 1.0 to 1.3 follow from that tree's make rebuild-1.3.
# The work tree stands under build/, where it finds no copy of the locked limits, so the lock
# item of those runs has nothing to compare and is not applicable. The make runs with none of
# this make's variables, so that only the release's own settings apply.
RELEASE_2_1_COMMIT := 9cb61772203aa7faebd8af4c5640650ae173f272
REBUILD_2_1 ?= build/rebuild-2.1
REBUILD_2_1_SOURCE := $(REBUILD_2_1)/src
REBUILD_2_1_RUN ?= rebuild-2.1
REBUILD_2_1_JOBS ?= $(SIGNOFF_JOBS)
REBUILD_2_1_LEF := $(REBUILD_2_1_SOURCE)/build/handoff/$(SYNTH_TOP).lef

# The work tree is made once from the commit, and a stamp names the commit that passed.
# The release's make is named through a variable, so that make -n prints it and does not run it.
rebuild_make = $(MAKE)
$(REBUILD_2_1)/passed-$(RELEASE_2_1_COMMIT):
	@mkdir -p $(REBUILD_2_1)
	@rm -f $(REBUILD_2_1)/passed-*
	@if [ ! -d $(REBUILD_2_1_SOURCE)/.git ] && [ ! -f $(REBUILD_2_1_SOURCE)/.git ]; then \
	  rm -rf $(REBUILD_2_1_SOURCE); git worktree prune; \
	  git worktree add --detach $(REBUILD_2_1_SOURCE) $(RELEASE_2_1_COMMIT) || exit 1; \
	fi
	@test "$$(git -C $(REBUILD_2_1_SOURCE) rev-parse HEAD)" = "$(RELEASE_2_1_COMMIT)" \
	  || { echo "rebuild: $(REBUILD_2_1_SOURCE) is not at $(RELEASE_2_1_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(REBUILD_2_1_SOURCE) status --porcelain)" \
	  || { echo "rebuild: $(REBUILD_2_1_SOURCE) has changes"; exit 1; }
	@echo "rebuild: make signoff of release 2.1 in $(REBUILD_2_1_SOURCE), log $(REBUILD_2_1)/signoff.log"
	@start=$$(date +%s); set -o pipefail; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(rebuild_make) --no-print-directory -C $(REBUILD_2_1_SOURCE) signoff handoff HANDOFF_RUN=$(REBUILD_2_1_RUN) \
	  SIGNOFF_JOBS=$(REBUILD_2_1_JOBS) TOOL_THREADS=$(TOOL_THREADS) > $(REBUILD_2_1)/signoff.log 2>&1; \
	status=$$?; \
	echo "rebuild: ended with exit $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	grep -E '^SIGNOFF (PASS|FAIL|PARTIAL)|FAILED' $(REBUILD_2_1)/signoff.log; \
	test $$status -eq 0
	@test $$(grep -c '^SIGNOFF PASS' $(REBUILD_2_1)/signoff.log) -eq 2 \
	  || { echo "rebuild: not every release signed off"; exit 1; }
	@test -s $(REBUILD_2_1_LEF) || { echo "rebuild: no 2.1 hand-off LEF"; exit 1; }
	@touch $@

rebuild-2.1: $(REBUILD_2_1)/passed-$(RELEASE_2_1_COMMIT)

.PHONY: rebuild-2.1

# Abstract of release 3.1 against that of release 2.1
# Outline, pins and the keep-out obstruction must be those of 2.1, so that 3.1 drops in.
LEF_COMPARE := python3 scripts/compare_lef.py
LEF_COMPARE_CASES := $(wildcard tests/cases/lef_compare/*.sed)

# It reads the abstract alone, so that the manifest of the release run stays as that run wrote it.
lef-compare: $(REBUILD_2_1)/passed-$(RELEASE_2_1_COMMIT) $(HANDOFF_NAME).lef
	@$(LEF_COMPARE) --old $(REBUILD_2_1_LEF) --new $(HANDOFF_NAME).lef

# Show the comparison failing on each bad input, an edit of the 3.1 abstract
lef-compare-cases: $(HANDOFF_NAME).lef
	@test -n "$(LEF_COMPARE_CASES)" || { echo "lef_compare: no cases in tests/cases/lef_compare"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/lef_compare
	@for case in $(LEF_COMPARE_CASES); do \
	  edited=$(HANDOFF_WORK)/lef_compare/$$(basename $$case .sed).lef; \
	  echo "lef_compare: case $$case"; \
	  sed -f $$case $(HANDOFF_NAME).lef > $$edited || exit 1; \
	  ! cmp -s $$edited $(HANDOFF_NAME).lef || { echo "lef_compare: case $$case changed nothing"; exit 1; }; \
	  $(LEF_COMPARE) --old $(HANDOFF_NAME).lef --new $$edited | grep -m 3 -E 'FAIL|cannot'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "lef_compare: case $$case gave exit $$status, not a failed comparison"; exit 1; }; \
	done

.PHONY: lef-compare lef-compare-cases

# Find the shut-in spares of the release 2.0 layout, which the router found there
# The DEF comes from make rebuild-2.1, so this case runs with the rebuild and not in make signoff.
spare-shut-in-2.0: $(REBUILD_2_1)/passed-$(RELEASE_2_1_COMMIT) scripts/spare_report.tcl scripts/spare_list.py
	@mkdir -p $(SPARE_SHUT_IN_WORK) $(SPARE_ROUTER_WORK)
	@echo "spares: release 2.0 case on $(SPARE_RELEASE_2_0_DEF)"
	@test -f $(SPARE_RELEASE_2_0_DEF) \
	  || { echo "spares: FAIL cannot run: no release 2.0 final DEF at $(SPARE_RELEASE_2_0_DEF), which make rebuild-2.1 builds"; exit 1; }
	@$(call spare_shut_in_check,$(SPARE_RELEASE_2_0_DEF),$(SPARE_SHUT_IN)/release_2.0.txt,release_2.0)
	@$(call spare_router_check,$(SPARE_RELEASE_2_0_DEF),$(SPARE_SHUT_IN)/release_2.0.txt,release_2.0)
	@echo "spares: release 2.0 case PASS"

.PHONY: spare-shut-in-2.0
