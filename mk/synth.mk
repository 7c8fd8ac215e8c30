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

# Outline at 45% and the macro stacking bound, at four and five channels
# The band height is the plan's, a little below the floorplan's, and the corridor is the one that
# the four-channel floorplan keeps east of the keep-out, so the bound is a generous one.
SIZE_BAND_HEIGHT ?= 180
SIZE_CORRIDOR_WIDTH ?= 214.57
$(SYNTH_BUILD)/%/size.txt: $(SYNTH_BUILD)/%/check.txt scripts/size_channels.tcl flow/settings.tcl flow/common.tcl
	@rm -f $@
	@LAYOUT_BUILD=$(@D)/size SIZE_NETLIST=$(@D)/$(SYNTH_TOP).v SIZE_REPORT=$@ SIZE_BAND_HEIGHT=$(SIZE_BAND_HEIGHT) SIZE_CORRIDOR_WIDTH=$(SIZE_CORRIDOR_WIDTH) \
	  $(LAYOUT_RUN) scripts/size_channels.tcl > $(@D)/size.log 2>&1 || { tail -20 $(@D)/size.log; rm -f $@; exit 1; }
	@grep '^size:' $(@D)/size.log

size-channels: $(SYNTH_BUILD)/sky130/size.txt $(SYNTH_BUILD)/$(CHANNEL_TRIAL)/size.txt
.PHONY: size-channels
