# Testbench checks

# Fault patches of the main line
# Every patch that the configuration plants under [[fault]] must apply to the tree without fuzz, so that
# a fault that no longer applies is seen before a sign-off run.
FAULT_CONFIG := signoff/euraquilo_olt.toml
CHANNELS3_CONFIG := signoff/euraquilo_olt3.toml
FAULT_PATCHES := python3 scripts/check_fault_patches.py
FAULT_PATCH_CASES := $(wildcard tests/cases/fault_patches/*.toml)

fault-patches:
	@$(FAULT_PATCHES) $(FAULT_CONFIG) $(CHANNELS3_CONFIG)

# Show the dry run failing on each bad configuration
# Only exit 1, a failed check, counts. Exit 0 would pass a bad input, and 2 means the check could not run.
fault-patches-cases:
	@test -n "$(FAULT_PATCH_CASES)" || { echo "fault_patches: no cases in tests/cases/fault_patches"; exit 1; }
	@for case in $(FAULT_PATCH_CASES); do \
	  echo "fault_patches: case $$case"; \
	  $(FAULT_PATCHES) $$case | grep -E '^fault_patches: (FAIL|cannot)|^check:'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "fault_patches: case $$case gave exit $$status, not a failed check"; exit 1; }; \
	done

# Bench at three channels
# The derivative's design file builds the bench with OLT_CHANNELS=3 against the three-channel top, and its
# planted fault must fail a run there too.
CHANNELS3_OUT ?= build/signoff/channels3
BENCH_JOBS ?=

bench-channels3:
	$(SIGNOFF) run $(CHANNELS3_CONFIG) --only design,bench,faults $(if $(BENCH_JOBS),-j $(BENCH_JOBS)) --out $(CHANNELS3_OUT)

.PHONY: fault-patches fault-patches-cases bench-channels3
