# Base layers of the metal-only ECO base

# The base is the routed release that later metal-only fixes start from. Its committed
# fingerprint is eco/base-RELEASE.txt.
ECO_BASE_RELEASE ?= 3.1
ECO_BASE_LAYOUT ?= build/layout
ECO_BASE_FINGERPRINT ?= eco/base-$(ECO_BASE_RELEASE).txt
BASE_DEF ?= $(ECO_BASE_LAYOUT)/final.def
BASE_WORK := build/base
BASE_FINGERPRINT := python3 scripts/base_fingerprint.py
BASE_CASES := $(wildcard tests/cases/base_fingerprint/*.sed)
BASE_METAL_CASES := $(wildcard tests/cases/base_fingerprint/metal_only/*.sed)
BASE_UNREADABLE_CASES := $(wildcard tests/cases/base_fingerprint/unreadable/*.sed)

# Compare the base of a layout with the committed fingerprint
# BASE_DEF names another layout, such as an ECO's final DEF, and BASE_ONLY=supply compares
# the supply wiring alone.
base-fingerprint-check: $(BASE_DEF) $(ECO_BASE_FINGERPRINT) scripts/base_fingerprint.py
	@$(BASE_FINGERPRINT) --def $< --check $(ECO_BASE_FINGERPRINT) $(if $(BASE_ONLY),--only $(BASE_ONLY))

# Write the fingerprint again from the released database
# The source must be the final DEF of the release run of the base, never a rebuild, so it has
# no default. The header names that DEF and the run, and holds the DEF's hash.
BASE_RELEASE_RUN ?= unrecorded
base-fingerprint-write: scripts/base_fingerprint.py
	@test -n "$(BASE_RELEASE_DEF)" \
	  || { echo "base: give BASE_RELEASE_DEF, the final DEF of the release $(ECO_BASE_RELEASE) run"; exit 1; }
	@mkdir -p $(dir $(ECO_BASE_FINGERPRINT))
	@$(BASE_FINGERPRINT) --def $(BASE_RELEASE_DEF) --write $(ECO_BASE_FINGERPRINT) \
	  --label "release $(ECO_BASE_RELEASE) final DEF $(BASE_RELEASE_DEF), run $(BASE_RELEASE_RUN)"

# Show the check on each edited copy of the base DEF
# A case in the folder itself must fail, and fail the supply comparison alone exactly when its
# name starts with supply_. A case in metal_only/ changes only signal nets and must pass, and
# one in unreadable/ must stop the check with exit 2.
base-fingerprint-cases: $(BASE_DEF) $(ECO_BASE_FINGERPRINT) scripts/base_fingerprint.py
	@test -n "$(BASE_CASES)" || { echo "base: no cases in tests/cases/base_fingerprint"; exit 1; }
	@mkdir -p $(BASE_WORK)
	@for case in $(BASE_CASES) $(BASE_METAL_CASES) $(BASE_UNREADABLE_CASES); do \
	  name=$$(basename $$case .sed); \
	  edited=$(BASE_WORK)/$$name.def; \
	  echo "base: case $$case"; \
	  sed -f $$case $(BASE_DEF) > $$edited || exit 1; \
	  ! cmp -s $$edited $(BASE_DEF) || { echo "base: case $$case changed nothing"; rm -f $$edited; exit 1; }; \
	  case $$case in */metal_only/*) wanted=0 ;; */unreadable/*) wanted=2 ;; *) wanted=1 ;; esac; \
	  $(BASE_FINGERPRINT) --def $$edited --check $(ECO_BASE_FINGERPRINT) > $(BASE_WORK)/$$name.log; \
	  status=$$?; grep -E '^base: (FAIL|PASS|cannot)' $(BASE_WORK)/$$name.log | head -3; \
	  if test $$status -ne $$wanted || { test $$wanted -eq 1 && ! grep -q '^base: FAIL' $(BASE_WORK)/$$name.log; }; then \
	    echo "base: case $$case gave exit $$status, not $$wanted"; rm -f $$edited; exit 1; \
	  fi; \
	  if test $$wanted -eq 1; then \
	    case $$name in supply_*) supply=1 ;; *) supply=0 ;; esac; \
	    $(BASE_FINGERPRINT) --def $$edited --check $(ECO_BASE_FINGERPRINT) --only supply > $(BASE_WORK)/$$name.supply.log; \
	    status=$$?; grep -E '^base: (FAIL|PASS|cannot)' $(BASE_WORK)/$$name.supply.log | tail -1 | sed 's/^base:/base: supply alone:/'; \
	    test $$status -eq $$supply || { echo "base: case $$case gave exit $$status on the supply alone, not $$supply"; rm -f $$edited; exit 1; }; \
	  fi; \
	  rm -f $$edited; \
	done

.PHONY: base-fingerprint-check base-fingerprint-write base-fingerprint-cases
