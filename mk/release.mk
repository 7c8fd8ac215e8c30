# Rebuild of releases 1.0 to 1.3
# Release 1.3 is commit fdfa028. Its own make signoff rebuilds and signs off 1.0, 1.1, 1.2 and
# 1.3 in order with the RTL, patches and scripts that made them, and builds the 1.3 hand-off
# views; its make handoff then finds them built. The work tree stands under build/, where it
# finds no copy of the locked limits, so the lock item of those runs has nothing to compare and
# is not applicable. The make runs with none of this make's variables, so that only the
# release's own settings apply.
RELEASE_1_3_COMMIT := fdfa028e28e0e240782a2ea8777bc06cd2a70aac
REBUILD_1_3 := build/rebuild-1.3
REBUILD_1_3_SOURCE := $(REBUILD_1_3)/src
REBUILD_1_3_RUN ?= rebuild-1.3
REBUILD_1_3_JOBS ?= $(SIGNOFF_JOBS)
REBUILD_1_3_LEF := $(REBUILD_1_3_SOURCE)/build/handoff/$(SYNTH_TOP).lef

# The work tree is made once from the commit, and a stamp names the commit that passed.
$(REBUILD_1_3)/passed-$(RELEASE_1_3_COMMIT):
	@mkdir -p $(REBUILD_1_3)
	@rm -f $(REBUILD_1_3)/passed-*
	@if [ ! -d $(REBUILD_1_3_SOURCE)/.git ] && [ ! -f $(REBUILD_1_3_SOURCE)/.git ]; then \
	  rm -rf $(REBUILD_1_3_SOURCE); git worktree prune; \
	  git worktree add --detach $(REBUILD_1_3_SOURCE) $(RELEASE_1_3_COMMIT) || exit 1; \
	fi
	@test "$$(git -C $(REBUILD_1_3_SOURCE) rev-parse HEAD)" = "$(RELEASE_1_3_COMMIT)" \
	  || { echo "rebuild: $(REBUILD_1_3_SOURCE) is not at $(RELEASE_1_3_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(REBUILD_1_3_SOURCE) status --porcelain)" \
	  || { echo "rebuild: $(REBUILD_1_3_SOURCE) has changes"; exit 1; }
	@echo "rebuild: make signoff of release 1.3 in $(REBUILD_1_3_SOURCE), log $(REBUILD_1_3)/signoff.log"
	@start=$$(date +%s); set -o pipefail; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(REBUILD_1_3_SOURCE) signoff handoff HANDOFF_RUN=$(REBUILD_1_3_RUN) \
	  SIGNOFF_JOBS=$(REBUILD_1_3_JOBS) TOOL_THREADS=$(TOOL_THREADS) > $(REBUILD_1_3)/signoff.log 2>&1; \
	status=$$?; \
	echo "rebuild: ended with exit $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	grep -E '^SIGNOFF (PASS|FAIL|PARTIAL)|FAILED' $(REBUILD_1_3)/signoff.log; \
	test $$status -eq 0
	@test $$(grep -c '^SIGNOFF PASS' $(REBUILD_1_3)/signoff.log) -eq 4 \
	  || { echo "rebuild: not every release signed off"; exit 1; }
	@test -s $(REBUILD_1_3_LEF) || { echo "rebuild: no 1.3 hand-off LEF"; exit 1; }
	@touch $@

rebuild-1.3: $(REBUILD_1_3)/passed-$(RELEASE_1_3_COMMIT)

.PHONY: rebuild-1.3

# Abstract of release 2.0 against that of release 1.3
# Outline, pins and the keep-out obstruction must be those of 1.3, so that 2.0 drops in.
LEF_COMPARE := python3 scripts/compare_lef.py
LEF_COMPARE_CASES := $(wildcard tests/cases/lef_compare/*.sed)

# It reads the abstract alone, so that the manifest of the release run stays as that run wrote it.
lef-compare: $(REBUILD_1_3)/passed-$(RELEASE_1_3_COMMIT) $(HANDOFF_NAME).lef
	@$(LEF_COMPARE) --old $(REBUILD_1_3_LEF) --new $(HANDOFF_NAME).lef

# Show the comparison failing on each bad input, an edit of the 2.0 abstract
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
