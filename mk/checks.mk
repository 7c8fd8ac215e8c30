# Four-state reset and scan shift checks

CHECKS_BUILD := build/checks

# Kit models read in place
# The cell models need FUNCTIONAL for their plain logic and an empty UNIT_DELAY.
CHECK_CELL_DEFINES := FUNCTIONAL UNIT_DELAY=
CHECK_MODELS := \
  $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v \
  $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(SKY130_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Four-state reset check
RESET_X := python3 scripts/check_reset_x.py --models $(CHECK_MODELS) --testbench tb/reset_x_tb.sv
RESET_X_CASES := $(wildcard tests/cases/reset_x/*.patch)
RESET_X_POINTERS := python3 scripts/check_reset_x.py --models $(CHECK_MODELS) --testbench tb/reset_x_pointers_tb.sv \
  --top reset_x_pointers_tb --pointers --file-lists $(SYNTH_FILE_LISTS_sky130)
RESET_X_POINTER_CASES := $(wildcard tests/cases/reset_x/pointers/*.patch)

check-reset-x-rtl:
	@echo "reset_x: RTL"
	@$(RESET_X) --file-lists $(SYNTH_FILE_LISTS_sky130) --folder $(CHECKS_BUILD)/reset_x/rtl \
	  --simulate '$(CHECK_SIM_RTL)'
	@echo "reset_x: RTL, payload pointers held in reset"
	@$(RESET_X_POINTERS) --folder $(CHECKS_BUILD)/reset_x/pointers --simulate '$(CHECK_SIM_TWO_STATE)'

check-reset-x-sky130: $(SYNTH_BUILD)/sky130/$(SYNTH_TOP).v
	@echo "reset_x: sky130 synthesized netlist"
	@$(RESET_X) --netlist $< --folder $(CHECKS_BUILD)/reset_x/sky130 --simulate '$(CHECK_SIM_NETLIST)'

check-reset-x: check-reset-x-rtl check-reset-x-sky130

# Show the reset check failing on each bad input
# Only exit 1, a failed check, counts. Exit 0 would pass a bad input, and 2 means the check could not run.
check-reset-x-cases:
	@test -n "$(RESET_X_CASES)" || { echo "reset_x: no cases in tests/cases/reset_x"; exit 1; }
	@for case in $(RESET_X_CASES); do \
	  name=$$(basename $$case .patch); \
	  echo "reset_x: case $$name"; \
	  $(RESET_X) --file-lists $(SYNTH_FILE_LISTS_sky130) --folder $(CHECKS_BUILD)/reset_x/case_$$name \
	    --simulate '$(CHECK_SIM_RTL)' --case $$case | grep -E '^reset_x: (case:|FAIL|cannot)|unknown at|^check:'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "reset_x: case $$name gave exit $$status, not a failed check"; exit 1; }; \
	done
	@test -n "$(RESET_X_POINTER_CASES)" || { echo "reset_x: no cases in tests/cases/reset_x/pointers"; exit 1; }
	@for case in $(RESET_X_POINTER_CASES); do \
	  name=$$(basename $$case .patch); \
	  echo "reset_x: pointer case $$name"; \
	  $(RESET_X_POINTERS) --folder $(CHECKS_BUILD)/reset_x/pointers_$$name --simulate '$(CHECK_SIM_TWO_STATE)' \
	    --case $$case | grep -E '^reset_x: (case:|FAIL|cannot)|^check:'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "reset_x: pointer case $$name gave exit $$status, not a failed check"; exit 1; }; \
	done

# The pointer case on the release 2.0 RTL, which lacks the pointer reset terms, must fail.
# The case patch is written here by git from the release 2.0 commit's rtl/ against the present one,
# so the target needs the repository's history; a patch that cannot be written or applied fails it.
RESET_X_RELEASE_2_0 ?= 368eee9
RESET_X_RELEASE_2_0_PATCH := $(CHECKS_BUILD)/reset_x/release_2.0_rtl.patch
check-reset-x-2.0:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@git diff --no-color --no-ext-diff -R $(RESET_X_RELEASE_2_0) -- rtl > $(RESET_X_RELEASE_2_0_PATCH)
	@test -s $(RESET_X_RELEASE_2_0_PATCH) || { echo "reset_x: rtl/ equals that of $(RESET_X_RELEASE_2_0), no 2.0 case"; exit 1; }
	@echo "reset_x: pointer case on the RTL of commit $(RESET_X_RELEASE_2_0), $$(grep -c '^diff --git' $(RESET_X_RELEASE_2_0_PATCH)) files differ"
	@$(RESET_X_POINTERS) --folder $(CHECKS_BUILD)/reset_x/pointers_release_2.0 --simulate '$(CHECK_SIM_TWO_STATE)' \
	  --case $(RESET_X_RELEASE_2_0_PATCH) | grep -E '^reset_x: (case:|FAIL|cannot|ok)|^check:'; \
	status=$${PIPESTATUS[0]}; \
	test $$status -eq 1 || { echo "reset_x: the 2.0 RTL gave exit $$status, not a failed check"; exit 1; }; \
	echo "reset_x: release 2.0 case PASS, the pointer case fails on the 2.0 RTL"

# Scan shift check on the scan-stitched netlist of the layout
# An ECO's layout has no stitch stage, and its final netlist stands in.
SCAN_STAGE ?= 5_scan_stitch
SCAN_NETLIST := $(LAYOUT_BUILD)/$(SCAN_STAGE).v
SCAN_REPORT := $(LAYOUT_BUILD)/scan_chains.txt
SCAN_SHIFT := python3 scripts/check_scan_shift.py --models $(CHECK_MODELS) --testbench tb/scan_shift_tb.sv \
  --report $(SCAN_REPORT) --build '$(CHECK_VERILATE)' --run '$(CHECK_VERILATED_RUN)'
SCAN_SHIFT_CASES := $(wildcard tests/cases/scan_shift/*.txt)

# The stitch stage writes the netlist and the chain report beside its DEF.
check-scan-shift: $(LAYOUT_BUILD)/$(SCAN_STAGE).def
	@echo "scan_shift: $(SCAN_NETLIST)"
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --folder $(CHECKS_BUILD)/scan_shift/layout

# Reset check on the scan-stitched netlist
# There the last flop of each chain drives its scan_out pin in functional mode as well.
check-reset-x-layout: $(LAYOUT_BUILD)/$(SCAN_STAGE).def
	@echo "reset_x: scan-stitched netlist"
	@$(RESET_X) --netlist $(SCAN_NETLIST) --folder $(CHECKS_BUILD)/reset_x/layout --simulate '$(CHECK_SIM_NETLIST)'

# Show the scan check failing on each bad input
check-scan-shift-cases: $(LAYOUT_BUILD)/$(SCAN_STAGE).def
	@test -n "$(SCAN_SHIFT_CASES)" || { echo "scan_shift: no cases in tests/cases/scan_shift"; exit 1; }
	@for case in $(SCAN_SHIFT_CASES); do \
	  name=$$(basename $$case .txt); \
	  echo "scan_shift: case $$name"; \
	  $(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --folder $(CHECKS_BUILD)/scan_shift/case_$$name --case $$case \
	    | grep -E '^scan_shift: (case|cannot)|^ *[0-9]+ .*FAIL$$|^FAIL|^check:'; \
	  status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 || { echo "scan_shift: case $$name gave exit $$status, not a failed check"; exit 1; }; \
	done

# Scan port constraints on the scan-stitched layout
# Each mode's constraints must give every scan port the clock of its chain.
SCAN_PORTS_DEF := $(LAYOUT_BUILD)/$(SCAN_STAGE).def
SCAN_PORTS_CASES := $(wildcard tests/cases/scan_ports/*.tcl)
SCAN_PORTS_CHECK := $(OPENROAD) -exit -no_init -threads $(TOOL_THREADS) scripts/check_scan_ports.tcl

check-scan-ports: $(SCAN_PORTS_DEF) scripts/check_scan_ports.tcl
	@mkdir -p $(CHECKS_BUILD)
	@SCAN_PORTS_DEF=$< $(SCAN_PORTS_CHECK) > $(CHECKS_BUILD)/scan_ports.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check:)' $(CHECKS_BUILD)/scan_ports.log; \
	  test $$status -eq 0 && grep -q '^check: PASS' $(CHECKS_BUILD)/scan_ports.log

# Show the scan port check failing on each bad input
check-scan-ports-cases: check-scan-ports
	@test -n "$(SCAN_PORTS_CASES)" || { echo "scan_ports: no cases in tests/cases/scan_ports"; exit 1; }
	@for case in $(SCAN_PORTS_CASES); do \
	  echo "scan_ports: case $$case"; \
	  SCAN_PORTS_DEF=$(SCAN_PORTS_DEF) SCAN_PORTS_CASE=$$case $(SCAN_PORTS_CHECK) > $(CHECKS_BUILD)/scan_ports_case.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check:)' $(CHECKS_BUILD)/scan_ports_case.log; \
	  test $$status -eq 1 || { echo "scan_ports: case $$case gave exit $$status, not a failed check"; exit 1; }; \
	done

check-cases: check-reset-x-cases check-scan-shift-cases check-scan-ports-cases power-sources-cases

# Pin table of the Integration notes
# The committed table is generated from the routed layout. The check writes it again and
# fails when the committed one differs, so that a moved pin cannot leave the notes stale.
PIN_TABLE := doc/pins.rst
PIN_TABLE_DEF ?= $(LAYOUT_BUILD)/final.def
PIN_TABLE_BUILT := $(CHECKS_BUILD)/pin_table/pins.rst
PIN_TABLE_CASES := $(wildcard tests/cases/pin_table/*)
pin_table = PIN_TABLE_DEF=$(PIN_TABLE_DEF) PIN_TABLE_FILE=$(1) PIN_TABLE_CASE=$(2) \
  $(OPENROAD) -exit -no_init -threads 1 scripts/pin_table.tcl > $(1).log 2>&1 \
  || { tail -20 $(1).log; rm -f $(1); exit 1; }

$(PIN_TABLE_BUILT): $(PIN_TABLE_DEF) scripts/pin_table.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(call pin_table,$@)
	@grep '^pins:' $@.log

pin-table: $(PIN_TABLE_BUILT)
	@cp $< $(PIN_TABLE)
	@echo "pins: wrote $(PIN_TABLE)"

pin-table-check: $(PIN_TABLE_BUILT)
	@diff $(PIN_TABLE) $< > $(CHECKS_BUILD)/pin_table/pins.diff \
	  || { head -20 $(CHECKS_BUILD)/pin_table/pins.diff; echo "pins: FAIL $(PIN_TABLE) differs from the layout"; exit 1; }
	@echo "pins: $(PIN_TABLE) matches the layout"

# Show the check failing on each bad input
# A Tcl case moves a pin before the table is written, and an RST case stands for an edited table.
pin-table-cases: pin-table-check
	@test -n "$(PIN_TABLE_CASES)" || { echo "pins: no cases in tests/cases/pin_table"; exit 1; }
	@for case in $(PIN_TABLE_CASES); do \
	  echo "pins: case $$case"; \
	  committed=$(PIN_TABLE); \
	  built=$(PIN_TABLE_BUILT); \
	  if [ "$${case##*.}" = tcl ]; then \
	    built=$(CHECKS_BUILD)/pin_table/case_pins.rst; \
	    $(call pin_table,$$built,$$case); \
	  else \
	    committed=$$case; \
	  fi; \
	  ! diff $$committed $$built > $(CHECKS_BUILD)/pin_table/case.diff || { echo "pins: check passed a bad input: $$case"; exit 1; }; \
	  head -4 $(CHECKS_BUILD)/pin_table/case.diff; \
	done

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-sky130 check-reset-x-cases check-reset-x-2.0 check-reset-x-layout \
  check-scan-shift check-scan-shift-cases check-scan-ports check-scan-ports-cases check-cases \
  pin-table pin-table-check pin-table-cases

# Line reset into the node state RAM
# The check times the reset's assertion from rst_line_n through every asynchronous clear of a
# synthesized netlist, and fails on each node state macro pin or port clock gate enable that it
# reaches. It exits with 1 on a reached pin and with 2 when it cannot run.
RESET_RAM_KITS := sky130 ihp
RESET_RAM_BUILD := $(CHECKS_BUILD)/reset_ram
RESET_RAM_CASES := $(wildcard tests/cases/reset_ram/*.patch)
reset_ram = RESET_RAM_NETLIST=$(1) RESET_RAM_LIBERTY='$(SYNTH_LIBERTY_$(2))' RESET_RAM_TOP=$(SYNTH_TOP) \
  $(LAYOUT_RUN) scripts/check_reset_ram.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(reset_ram:|FAIL |note:|check:)' $(3)

$(addprefix check-reset-ram-,$(RESET_RAM_KITS)): check-reset-ram-%: $(SYNTH_BUILD)/%/$(SYNTH_TOP).v scripts/check_reset_ram.tcl
	@mkdir -p $(RESET_RAM_BUILD)
	@echo "reset_ram: $* synthesized netlist"
	@$(call reset_ram,$<,$*,$(RESET_RAM_BUILD)/$*.log); \
	  test $$status -eq 0 && grep -q '^check: PASS' $(RESET_RAM_BUILD)/$*.log

# Check every kit, also after a failed one
check-reset-ram:
	@failed=0; \
	for kit in $(RESET_RAM_KITS); do \
	  $(MAKE) --no-print-directory check-reset-ram-$$kit || failed=1; \
	done; \
	test $$failed -eq 0

# Show the check failing on each bad input
# Each case patches a copy of the RTL, which is synthesized for sky130 by the same rules in a
# folder of its own. A patch must apply exactly, and only exit 1, a failed check, counts.
check-reset-ram-cases: scripts/check_reset_ram.tcl
	@test -n "$(RESET_RAM_CASES)" || { echo "reset_ram: no cases in tests/cases/reset_ram"; exit 1; }
	@for case in $(RESET_RAM_CASES); do \
	  name=$$(basename $$case .patch); \
	  folder=$(RESET_RAM_BUILD)/case_$$name; \
	  echo "reset_ram: case $$name"; \
	  rm -rf $$folder/rtl; \
	  mkdir -p $$folder; \
	  cp -r rtl $$folder/; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $$folder < $$case > $$folder/patch.log \
	    || { cat $$folder/patch.log; echo "reset_ram: case $$name does not apply"; exit 1; }; \
	  sed -i "s#^rtl/#$$folder/rtl/#" $$folder/rtl/common.f $$folder/rtl/kit/*.f; \
	  $(MAKE) --no-print-directory SYNTH_RTL_ROOT=$$folder/rtl SYNTH_BUILD=$$folder/synth $$folder/synth/sky130/check.txt \
	    || { echo "reset_ram: case $$name did not synthesize"; exit 1; }; \
	  $(call reset_ram,$$folder/synth/sky130/$(SYNTH_TOP).v,sky130,$$folder/check.log); \
	  test $$status -eq 1 && grep -q '^check: FAIL' $$folder/check.log \
	    || { echo "reset_ram: case $$name gave exit $$status, not a failed check"; exit 1; }; \
	done

.PHONY: check-reset-ram $(addprefix check-reset-ram-,$(RESET_RAM_KITS)) check-reset-ram-cases
