# Tool commands

# Tools
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# Threads of every run
TOOL_THREADS ?= 4

# Versions
TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
SYNTH_VERSION = $(SYNTHESIS) --version
LAYOUT_VERSION = $(LAYOUT) --version
EQUIV_VERSION = $(EQUIVALENCE) --version

# Synthesis
# The script takes its settings from SYNTH_* variables in the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTHESIS) $(SYNTH_SCRIPT)

# Layout: one OpenROAD Tcl script per stage
LAYOUT_RUN = $(LAYOUT) -exit -no_init -no_splash -threads $(TOOL_THREADS)

# Simulation
# SIM_RUN compiles and runs in four states, and SIM_VERILATE takes Verilator's options.
SIM_RUN = $(SIMULATOR) sim
SIM_VERILATE = $(SIMULATOR) verilate

# Equivalence
# EQUIV_JOB writes the reference and the job file into a folder, and EQUIV_RUN runs a job there.
EQUIV_JOB := python3 tools/equiv_job.py
EQUIV_RUN = $(EQUIVALENCE) --config

# Synthesize one kit
# Use as the recipe of FOLDER/TOP.v with the kit as stem. The kit's files come from
# SYNTH_FILE_LISTS_KIT, SYNTH_LIBERTY_KIT, SYNTH_LEF_KIT, SYNTH_SDC_KIT, SYNTH_DONT_USE_KIT
# SYNTH_CLOCK_GATE_KIT and SYNTH_PARAMETERS_KIT (NAME=VALUE words for the top), and the constraints may read in SYNTH_SDC_DIR. A failed run leaves no netlist.
define synthesize
@echo "synthesis: $* into $(@D)"
@rm -rf $(@D)/hints $@
@SYNTH_TOP='$(SYNTH_TOP)' \
SYNTH_OUT='$(@D)' \
SYNTH_THREADS='$(TOOL_THREADS)' \
SYNTH_FILE_LISTS='$(SYNTH_FILE_LISTS_$*)' \
SYNTH_LIBERTY='$(SYNTH_LIBERTY_$*)' \
SYNTH_LEF='$(SYNTH_LEF_$*)' \
SYNTH_SDC='$(SYNTH_SDC_$*)' \
SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE_$*)' \
SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE_$*)' \
SYNTH_PARAMETERS='$(SYNTH_PARAMETERS_$*)' \
$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
@grep -E '^synth:|^Warning|^ERROR|FLOW-04[0-2]|PROOF-001' $(@D)/synth.log || true
endef

# Write an equivalence job for one kit's netlist
# Use as the recipe of FOLDER/job.yaml with the kit as stem and the netlist as first prerequisite.
define equivalence_job
$(EQUIV_JOB) --folder $(@D) --top $(SYNTH_TOP) \
  --file-lists '$(SYNTH_FILE_LISTS_$*)' --liberty '$(SYNTH_LIBERTY_$*)' \
  --netlist $< --hints $(<D)/hints --register-record $(<D)/registers.tsv \
  --clocks '$(EQUIV_CLOCKS)' \
  --constants '$(EQUIV_CONSTANTS)' --remove-ports '$(EQUIV_REMOVE_PORTS)' \
  --threads $(TOOL_THREADS) --budget $(EQUIV_BUDGET_S)
endef

# Run an equivalence job
# The checker refuses links and inputs in its own folder, so it runs in the real path of the job's folder.
# Only exit 0 is a pass. The exit code goes into result.txt.
%/equiv.pass: %/job.yaml
	@rm -f $@
	@echo "equivalence: $(*)"
	@cd $$(realpath $(*)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log || tail -5 equiv.log; echo "exit $$status" > result.txt; \
	  test $$status -eq 0
	@cp $(*)/result.txt $@

# Project checks
# The check scripts take these as command templates and fill in the braces: {list} a file
# list, {top} the testbench, {folder} the build folder, {plusargs} the testbench's own.
# CHECK_CELL_DEFINES is set by the including makefile.
CHECK_SIM_RTL = $(SIM_RUN) -f {list} --top {top} --seed 1 --timescale 1ns/1ps \
  --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) $(addprefix -D,$(CHECK_CELL_DEFINES))
CHECK_SIM_NETLIST = $(CHECK_SIM_RTL) -nospecify
# Two-valued start of the design's registers from a fixed seed, for the reset check's pointer case
CHECK_SIM_TWO_STATE = $(CHECK_SIM_RTL) --two-state=random:1 --two-state-module euraquilo_olt
CHECK_VERILATE = $(SIM_VERILATE) --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique $(addprefix -D,$(CHECK_CELL_DEFINES)) \
  --top-module {top} -Mdir {folder} -o shift_sim -f {list}
CHECK_VERILATED_RUN = {folder}/shift_sim +verilator+rand+reset+2 +verilator+seed+1 {plusargs}

# Netlist comparison
# The comparison script fills in the braces: {liberty} and {output} for the cell models,
# {list}, {top}, {timescale} and {folder} for the build, {folder} and {plusargs} for a run.
# COMPARE_DEFINES is set by the including makefile.
COMPARE_CELL_MODELS = $(SYNTHESIS) models --lib {liberty} -o {output}
COMPARE_VERILATE = $(SIM_VERILATE) --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique $(addprefix -D,$(COMPARE_DEFINES)) --timescale {timescale} \
  --top-module {top} -Mdir {folder} -o bench -f {list}
COMPARE_RUN = {folder}/bench +verilator+rand+reset+2 +verilator+seed+1 {plusargs}
