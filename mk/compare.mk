# Netlist comparison between the kits and clock measurement of the layout

COMPARE_BUILD := build/compare

# Testbench on the IHP synthesized netlist and the sky130 final netlist
# Cells of both kits are modelled from their Liberty. The IHP SRAM models need FUNCTIONAL
# for their plain behaviour.
COMPARE_DEFINES := FUNCTIONAL
COMPARE_FIGURES := payload_bits_per_cycle trigger_latency_cycles lock_cycles upstream_latency_cycles
COMPARE_IHP_NETLIST = $(SYNTH_BUILD)/ihp/$(SYNTH_TOP).v
COMPARE_SKY130_NETLIST = $(LAYOUT_BUILD)/final.v
COMPARE_IHP_MODELS = \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
COMPARE_SKY130_MODELS = \
  $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
COMPARE_DESIGN_ihp ?= designs/euraquilo_olt_ihp.json
COMPARE_DESIGN_sky130 ?= designs/euraquilo_olt.json
COMPARE_NETLISTS = python3 scripts/compare_netlists.py \
  --side ihp $(COMPARE_IHP_NETLIST) $(COMPARE_DESIGN_ihp) \
  --side sky130 $(COMPARE_SKY130_NETLIST) $(COMPARE_DESIGN_sky130) \
  --liberty ihp $(firstword $(SYNTH_LIBERTY_ihp)) \
  --liberty sky130 $(firstword $(SYNTH_LIBERTY_sky130)) \
  --models ihp $(COMPARE_IHP_MODELS) \
  --models sky130 $(COMPARE_SKY130_MODELS) \
  --figures $(COMPARE_FIGURES) \
  --cell-models '$(COMPARE_CELL_MODELS)' --build '$(COMPARE_VERILATE)' --run '$(COMPARE_RUN)' \
  --jobs $(TOOL_THREADS)
COMPARE_NETLISTS_CASES = $(wildcard tests/cases/compare_netlists/*.txt)

compare-netlists: $(SYNTH_BUILD)/ihp/check.txt $(LAYOUT_BUILD)/final.v
	@$(COMPARE_NETLISTS) --folder $(COMPARE_BUILD)/netlists

# Show the comparison failing on each bad input
# Only exit 1, a failed check, counts. Exit 0 would pass a bad input, and 2 means the check could not run.
compare-netlists-cases: $(SYNTH_BUILD)/ihp/check.txt $(LAYOUT_BUILD)/final.v
	@test -n "$(COMPARE_NETLISTS_CASES)" || { echo "compare: no cases in tests/cases/compare_netlists"; exit 1; }
	@for case in $(COMPARE_NETLISTS_CASES); do \
	  name=$$(basename $$case .txt); \
	  echo "compare: case $$name"; \
	  $(COMPARE_NETLISTS) --folder $(COMPARE_BUILD)/case_$$name --case $$case \
	    | grep -E '^compare: (case|cannot)|^FAIL|^check:'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "compare: case $$name gave exit $$status, not a failed check"; exit 1; }; \
	done

# Clock insertion delay and skew of the routed layout at both corners
# The final report writes the parasitics that the measurement reads, one file for each corner.
clock_spef = $(LAYOUT_BUILD)/final_$$(case $(1) in ss_*) echo slow;; ff_*) echo fast;; *) echo unknown;; esac).spef
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
MEASURE_CLOCKS = MEASURE_DEF=$(LAYOUT_BUILD)/final.def MEASURE_SDC=constraints/func.sdc $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) scripts/measure_clocks.tcl
MEASURE_CLOCKS_CASES = $(wildcard tests/cases/measure_clocks/*.tcl)

measure-clocks: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/reports/final.rpt
	@mkdir -p $(COMPARE_BUILD)/clocks
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  echo "clocks: $$corner"; \
	  rm -f $(COMPARE_BUILD)/clocks/$$corner.txt; \
	  MEASURE_CORNER=$$corner MEASURE_SPEF=$(call clock_spef,$$corner) MEASURE_RESULT=$(COMPARE_BUILD)/clocks/$$corner.txt $(MEASURE_CLOCKS) \
	    > $(COMPARE_BUILD)/clocks/$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^clocks:' $(COMPARE_BUILD)/clocks/$$corner.log; \
	  grep -q '^check: PASS' $(COMPARE_BUILD)/clocks/$$corner.txt 2>/dev/null && test $$status -eq 0 \
	    || { failed=1; echo "clocks: $$corner FAILED with exit $$status, log $(COMPARE_BUILD)/clocks/$$corner.log"; }; \
	done; \
	tables=$$(for corner in $(CLOCK_CORNERS); do ls $(COMPARE_BUILD)/clocks/$$corner.txt 2>/dev/null; done); \
	test -z "$$tables" || { head -1 $$(echo $$tables | cut -d' ' -f1); \
	  grep -h -v -e '^corner ' -e '^FAIL' -e '^check:' $$tables; grep -h '^FAIL' $$tables; }; \
	if test $$failed -eq 0; then echo "check: PASS"; else echo "check: FAIL"; exit 1; fi

# Show the measurement failing on each bad input, at the slow corner
measure-clocks-cases: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/reports/final.rpt
	@test -n "$(MEASURE_CLOCKS_CASES)" || { echo "clocks: no cases in tests/cases/measure_clocks"; exit 1; }
	@mkdir -p $(COMPARE_BUILD)/clocks
	@for case in $(MEASURE_CLOCKS_CASES); do \
	  name=$$(basename $$case .tcl); \
	  echo "clocks: case $$name"; \
	  MEASURE_CORNER=$(firstword $(CLOCK_CORNERS)) MEASURE_SPEF=$(call clock_spef,$(firstword $(CLOCK_CORNERS))) MEASURE_CASE=$$case \
	    MEASURE_RESULT=$(COMPARE_BUILD)/clocks/case_$$name.txt $(MEASURE_CLOCKS) \
	    > $(COMPARE_BUILD)/clocks/case_$$name.log 2>&1; \
	  status=$$?; \
	  grep -E '^clocks: case|^FAIL|^check:' $(COMPARE_BUILD)/clocks/case_$$name.log; \
	  test $$status -eq 1 && grep -q '^check: FAIL' $(COMPARE_BUILD)/clocks/case_$$name.log \
	    || { echo "clocks: case $$name gave exit $$status, not a failed check"; exit 1; }; \
	done

.PHONY: compare-netlists compare-netlists-cases measure-clocks measure-clocks-cases
