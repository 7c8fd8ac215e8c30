# Synthesis on both kits

SYNTH_TOP := euraquilo_olt
SYNTH_BUILD := build/synth
PDK_ROOT ?= /opt/pdk

# Constraints source the sign-off helper for port budgets
SYNTH_SDC_DIR ?= /opt/signoff

# sky130 files
# The SRAM macros have typical Liberty only. It is read after the slow corner of the cells.
SKY130_REF := $(PDK_ROOT)/sky130A/libs.ref
# The RTL folder holds the kit wrappers under kit/. A patched copy of the RTL replaces it.
SYNTH_RTL_ROOT ?= rtl
SYNTH_FILE_LISTS_sky130 := $(SYNTH_RTL_ROOT)/common.f $(SYNTH_RTL_ROOT)/kit/sky130.f
SYNTH_LIBERTY_sky130 := \
  $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(SKY130_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SYNTH_LEF_sky130 := \
  $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(SKY130_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(SKY130_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SYNTH_SDC_sky130 ?= constraints/func.sdc
SYNTH_CLOCK_GATE_sky130 := sky130_fd_sc_hd__sdlclkp_*

# Cells barred on sky130
# Scan flip-flops are left to scan insertion. Probe and low-power cells are barred as in the kit's layout setup.
SYNTH_DONT_USE_sky130 := \
  sky130_fd_sc_hd__sdf* \
  sky130_fd_sc_hd__sedf* \
  sky130_fd_sc_hd__probe* \
  sky130_fd_sc_hd__lpflow_*

# IHP SG13G2 files
IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_FILE_LISTS_ihp := $(SYNTH_RTL_ROOT)/common.f $(SYNTH_RTL_ROOT)/kit/ihp.f
SYNTH_LIBERTY_ihp := \
  $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_LEF_ihp := \
  $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SYNTH_SDC_ihp ?= constraints/func.sdc
SYNTH_CLOCK_GATE_ihp := sg13g2_slgcp_*

# Cells barred on IHP SG13G2
# The plain clock gate, the hold cell and the strong reset flip-flop are barred as in the kit's layout setup.
SYNTH_DONT_USE_ihp := \
  sg13g2_sdf* \
  sg13g2_lgcp_1 \
  sg13g2_sighold \
  sg13g2_dfrbp_2

# Equivalence settings
# Both clocks are listed. The scan outputs are tied low in the RTL, so they are compared as they are.
EQUIV_CLOCKS := clk_line clk_reg
EQUIV_CONSTANTS :=
EQUIV_REMOVE_PORTS :=
EQUIV_BUDGET_S ?= 1800

# Name the inputs of one kit
# Files of the lists, the lists, constraints, libraries, the tool scripts and this file.
synth_list_files = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(1) | tr -s ' \t' '\n\n' | grep -v -e '^[-+]' -e '^$$')
synth_inputs = $(SYNTH_FILE_LISTS_$(1)) $(call synth_list_files,$(SYNTH_FILE_LISTS_$(1))) \
  $(SYNTH_SDC_$(1)) constraints/common.tcl $(SYNTH_LIBERTY_$(1)) $(SYNTH_LEF_$(1)) \
  $(SYNTH_SCRIPT) tools/tools.mk mk/synth.mk

# Hash the inputs of one kit
# The hash file is rewritten only when a content, a name, a setting or the tool's version changes,
# so the netlist is remade by content and never by date. A missing input fails here.
$(SYNTH_BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION) 2>&1; \
	   echo '$(SYNTH_DONT_USE_$*) $(SYNTH_CLOCK_GATE_$*) $(SYNTH_PARAMETERS_$*) $(TOOL_THREADS) $(SYNTH_SDC_DIR)'; \
	   sha256sum $(call synth_inputs,$*); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs of $* changed"; fi

# Synthesize and check one kit
# The register record comes with the netlist, so a build that lacks either synthesizes again.
$(SYNTH_BUILD)/%/$(SYNTH_TOP).v $(SYNTH_BUILD)/%/registers.tsv &: $(SYNTH_BUILD)/%/inputs.sha256
	$(synthesize)

$(SYNTH_BUILD)/%/check.txt: $(SYNTH_BUILD)/%/$(SYNTH_TOP).v scripts/check_unmapped.py
	@python3 scripts/check_unmapped.py --netlist $< --liberty '$(SYNTH_LIBERTY_$*)' \
	  --rtl-lists '$(SYNTH_FILE_LISTS_$*)' --rtl-root $(SYNTH_RTL_ROOT) --kit-root $(SYNTH_RTL_ROOT)/kit > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

synth-sky130: $(SYNTH_BUILD)/sky130/check.txt
synth-ihp: $(SYNTH_BUILD)/ihp/check.txt
synth: synth-sky130 synth-ihp

# Prove one kit's netlist against the RTL
$(SYNTH_BUILD)/%/equiv/job.yaml: $(SYNTH_BUILD)/%/$(SYNTH_TOP).v tools/equiv_job.py
	$(equivalence_job)

equiv-synth-sky130: $(SYNTH_BUILD)/sky130/equiv/equiv.pass
equiv-synth-ihp: $(SYNTH_BUILD)/ihp/equiv/equiv.pass

.PHONY: synth synth-sky130 synth-ihp synth-channels5 equiv-synth-sky130 equiv-synth-ihp FORCE
FORCE:
.PRECIOUS: $(SYNTH_BUILD)/%/inputs.sha256 $(SYNTH_BUILD)/%/$(SYNTH_TOP).v $(SYNTH_BUILD)/%/equiv/job.yaml

# Five-channel trial on sky130
# The same RTL and settings at CHANNELS = 5, kept for the channel count decision in the specification.
CHANNEL_TRIAL := sky130_channels5
SYNTH_FILE_LISTS_$(CHANNEL_TRIAL) := $(SYNTH_FILE_LISTS_sky130)
SYNTH_LIBERTY_$(CHANNEL_TRIAL) := $(SYNTH_LIBERTY_sky130)
SYNTH_LEF_$(CHANNEL_TRIAL) := $(SYNTH_LEF_sky130)
SYNTH_SDC_$(CHANNEL_TRIAL) := $(SYNTH_SDC_sky130)
SYNTH_CLOCK_GATE_$(CHANNEL_TRIAL) := $(SYNTH_CLOCK_GATE_sky130)
SYNTH_DONT_USE_$(CHANNEL_TRIAL) := $(SYNTH_DONT_USE_sky130)
SYNTH_PARAMETERS_$(CHANNEL_TRIAL) := CHANNELS=5

synth-channels5: $(SYNTH_BUILD)/$(CHANNEL_TRIAL)/check.txt

# Three-channel trial on sky130
# The same RTL and settings at CHANNELS = 3, for the derivatives in the specification.
DERIVATIVE_TRIAL := sky130_channels3
SYNTH_FILE_LISTS_$(DERIVATIVE_TRIAL) := $(SYNTH_FILE_LISTS_sky130)
SYNTH_LIBERTY_$(DERIVATIVE_TRIAL) := $(SYNTH_LIBERTY_sky130)
SYNTH_LEF_$(DERIVATIVE_TRIAL) := $(SYNTH_LEF_sky130)
SYNTH_SDC_$(DERIVATIVE_TRIAL) := $(SYNTH_SDC_sky130)
SYNTH_CLOCK_GATE_$(DERIVATIVE_TRIAL) := $(SYNTH_CLOCK_GATE_sky130)
SYNTH_DONT_USE_$(DERIVATIVE_TRIAL) := $(SYNTH_DONT_USE_sky130)
SYNTH_PARAMETERS_$(DERIVATIVE_TRIAL) := CHANNELS=3

# Three-channel trial on IHP SG13G2
DERIVATIVE_REFERENCE := ihp_channels3
SYNTH_FILE_LISTS_$(DERIVATIVE_REFERENCE) := $(SYNTH_FILE_LISTS_ihp)
SYNTH_LIBERTY_$(DERIVATIVE_REFERENCE) := $(SYNTH_LIBERTY_ihp)
SYNTH_LEF_$(DERIVATIVE_REFERENCE) := $(SYNTH_LEF_ihp)
SYNTH_SDC_$(DERIVATIVE_REFERENCE) := $(SYNTH_SDC_ihp)
SYNTH_CLOCK_GATE_$(DERIVATIVE_REFERENCE) := $(SYNTH_CLOCK_GATE_ihp)
SYNTH_DONT_USE_$(DERIVATIVE_REFERENCE) := $(SYNTH_DONT_USE_ihp)
SYNTH_PARAMETERS_$(DERIVATIVE_REFERENCE) := CHANNELS=3

synth-channels3: $(SYNTH_BUILD)/$(DERIVATIVE_TRIAL)/check.txt $(SYNTH_BUILD)/$(DERIVATIVE_REFERENCE)/check.txt

# Outline at 45% and the macro stacking bound, at three, four and five channels
# The band height is the plan's, a little below the floorplan's, and the corridor is the one that
# the four-channel floorplan keeps east of the keep-out, so the bound is a generous one.
SIZE_BAND_HEIGHT ?= 180
SIZE_CORRIDOR_WIDTH ?= 214.57
# The strip over the keep-out and the least band and corridor are the floorplan check's least sizes.
SIZE_STRIP_HEIGHT ?= 100
SIZE_LEAST_BAND ?= 150
SIZE_LEAST_CORRIDOR ?= 150
SIZE_SETTINGS = SIZE_BAND_HEIGHT=$(SIZE_BAND_HEIGHT) SIZE_CORRIDOR_WIDTH=$(SIZE_CORRIDOR_WIDTH) \
  SIZE_STRIP_HEIGHT=$(SIZE_STRIP_HEIGHT) SIZE_LEAST_BAND=$(SIZE_LEAST_BAND) SIZE_LEAST_CORRIDOR=$(SIZE_LEAST_CORRIDOR)
$(SYNTH_BUILD)/%/size.txt: $(SYNTH_BUILD)/%/check.txt scripts/size_channels.tcl flow/settings.tcl flow/common.tcl flow/3_spares.tcl
	@rm -f $@
	@LAYOUT_BUILD=$(@D)/size SIZE_NETLIST=$(@D)/$(SYNTH_TOP).v SIZE_REPORT=$@ $(SIZE_SETTINGS) \
	  $(LAYOUT_RUN) scripts/size_channels.tcl > $(@D)/size.log 2>&1 || { tail -20 $(@D)/size.log; rm -f $@; exit 1; }
	@grep '^size:' $(@D)/size.log

# Count the IHP cells of the four- and three-channel netlists
# The count is the instance total of the mapping check, macros included.
SIZE_REFERENCES := ihp $(DERIVATIVE_REFERENCE)
$(addprefix $(SYNTH_BUILD)/,$(addsuffix /size.txt,$(SIZE_REFERENCES))): $(SYNTH_BUILD)/%/size.txt: $(SYNTH_BUILD)/%/check.txt
	@rm -f $@
	@sed -n 's/^check: \([0-9][0-9]*\) instances .*/cells \1/p' $< > $@.new
	@test -s $@.new || { echo "size: no instance count in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "size: $* netlist holds $$(cut -d' ' -f2 $@) IHP SG13G2 cells"

# Show that the trial's spare cover counts the four-channel floorplan as the spare stage did
# Each case sets a floorplan and the count it must give. Cases in sound/ must pass, the
# others must fail the comparison.
SIZE_CASES := $(wildcard tests/cases/size_channels/*.tcl)
SIZE_SOUND_CASES := $(wildcard tests/cases/size_channels/sound/*.tcl)
SIZE_CASE_LOG := $(SYNTH_BUILD)/sky130/size_case.log
size_case = LAYOUT_BUILD=$(SYNTH_BUILD)/sky130/size_case SIZE_NETLIST=$(SYNTH_BUILD)/sky130/$(SYNTH_TOP).v \
  SIZE_REPORT=$(SYNTH_BUILD)/sky130/size_case.txt $(SIZE_SETTINGS) SIZE_COVER_CASE=$(1) \
  $(LAYOUT_RUN) scripts/size_channels.tcl > $(SIZE_CASE_LOG) 2>&1

size-channels-cases: $(SYNTH_BUILD)/sky130/check.txt scripts/size_channels.tcl flow/3_spares.tcl
	@test -n "$(SIZE_CASES)" && test -n "$(SIZE_SOUND_CASES)" || { echo "size: no cases in tests/cases/size_channels"; exit 1; }
	@for case in $(SIZE_SOUND_CASES); do \
	  echo "size: case $$case"; \
	  $(call size_case,$$case); \
	  status=$$?; grep -E '^(spares|check):' $(SIZE_CASE_LOG); \
	  test $$status -eq 0 && grep -q '^check: PASS' $(SIZE_CASE_LOG) \
	    || { tail -5 $(SIZE_CASE_LOG); echo "size: case $$case gave exit $$status, not a passed check"; exit 1; }; \
	done
	@for case in $(SIZE_CASES); do \
	  echo "size: case $$case"; \
	  $(call size_case,$$case); \
	  status=$$?; grep -E '^(spares|check):' $(SIZE_CASE_LOG); \
	  test $$status -eq 1 && grep -q '^check: FAIL' $(SIZE_CASE_LOG) \
	    || { tail -5 $(SIZE_CASE_LOG); echo "size: case $$case gave exit $$status, not a failed check"; exit 1; }; \
	done

size-channels: $(SYNTH_BUILD)/sky130/size.txt $(SYNTH_BUILD)/$(CHANNEL_TRIAL)/size.txt \
  $(SYNTH_BUILD)/$(DERIVATIVE_TRIAL)/size.txt $(addprefix $(SYNTH_BUILD)/,$(addsuffix /size.txt,$(SIZE_REFERENCES))) \
  size-channels-cases
.PHONY: size-channels size-channels-cases synth-channels3
