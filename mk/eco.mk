# Releases by metal-only ECO on the release 2.0 base
# Each release names its patches, applied in the order given to a copy of rtl/, tb/ and
# model/ under build/eco/RELEASE/src. The release's layout starts from the routed 2.0
# database in build/layout, whose cells, places and fill stay as released.

ECO_RELEASES := mask_key
ECO_COPIED := rtl tb model
ECO_BASE_LAYOUT := build/layout
ECO_BASE_FINGERPRINT := eco/base-2.0.txt

eco_number_mask_key := 2.1
eco_patches_mask_key := eco/mask_key/rtl.patch

# Release of make handoff
ECO_LATEST := mask_key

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
# release 2.0 start for the start utilization of the frozen floorplan.
eco_make = $(MAKE) --no-print-directory ECO_RELEASE=$(1) \
  SYNTH_BUILD=build/eco/$(1)/synth SYNTH_RTL_ROOT=build/eco/$(1)/src/rtl \
  LAYOUT_BUILD=build/eco/$(1)/layout CHECKS_BUILD=build/eco/$(1)/checks COMPARE_BUILD=build/eco/$(1)/compare \
  SCAN_STAGE=final PLACED_NETLIST=build/eco/$(1)/layout/final.v LAYOUT_CHECK_STAGE=final \
  LAYOUT_START_DEF=$(ECO_BASE_LAYOUT)/3_spares.def FLOORPLAN_RELEASED_DEF=$(ECO_BASE_LAYOUT)/final.def \
  COMPARE_DESIGN_ihp=designs/euraquilo_olt_ihp_$(1).json COMPARE_DESIGN_sky130=designs/euraquilo_olt_$(1).json \
  ENABLE_CORNER_RTL_ROOT=build/eco/$(1)/src/rtl

ifneq ($(ECO_RELEASE),)

ECO_NAME := $(ECO_RELEASE)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src

# Synthesis of the patched copy
$(SYNTH_BUILD)/sky130/inputs.sha256 $(SYNTH_BUILD)/ihp/inputs.sha256: $(ECO_SOURCE)/applied

endif

# Targets of each release
define eco_release_targets
eco-synth-$(1): eco-source-$(1)
	@$(call eco_make,$(1)) synth

# Function checks on the patched copy, as in CI
function-eco-$(1): eco-source-$(1)
	$$(SIGNOFF) run signoff/euraquilo_olt_$(1).toml --only lock,design,bench --out $$(SIGNOFF_OUT)/function-eco-$(1)

function-eco-reference-$(1): eco-source-$(1)
	$$(SIGNOFF) run signoff/euraquilo_olt_ihp_$(1).toml --only lock,design,bench --out $$(SIGNOFF_OUT)/function-eco-reference-$(1)

.PHONY: eco-source-$(1) eco-synth-$(1) function-eco-$(1) function-eco-reference-$(1)
endef
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_release_targets,$(release))))
