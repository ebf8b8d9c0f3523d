# Synthesis and equivalence with gatesyn and eqcheck

SYNTH_DIR   := $(BUILD)/syn
SYNTH_FILES ?= rtl/files.f
SYNTH_RTL   := $(shell sed -e 's/\#.*//' -e 's://.*::' $(SYNTH_FILES))
# The functional constraints that set the clocks: the 950 MHz grade gives
# its own file
SYNTH_FUNC_SDC ?= constraints/func.sdc
SYNTH_SDC   := $(SYNTH_FUNC_SDC) constraints/shift.sdc constraints/common.tcl
SYNTH_NET   := $(SYNTH_DIR)/wcb.synth.v

# A netlist from the layout goes in EQUIV_NETLIST. With EQUIV_SCAN=1 its
# stitched scan outputs are taken off both sides, and scan_en is held at 0
# in every run.
EQUIV_NETLIST ?= $(SYNTH_NET)
EQUIV_DIR     ?= $(SYNTH_DIR)/equiv
EQUIV_SCAN    ?= 0
EQUIV_IGNORE  ?=
EQUIV_WALL    ?= 1800

.PHONY: synth equiv equiv-negative equiv-layout equiv-layout-negative

synth: $(SYNTH_NET)

$(SYNTH_NET): tools/synth.tcl $(SYNTH_FILES) $(SYNTH_RTL) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn on $(words $(SYNTH_RTL)) files with $(SYNTH_FUNC_SDC) and $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FILES) $(SYNTH_FUNC_SDC) $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E '^synth:|FLOW-04[012]|ERROR' $(SYNTH_DIR)/synth.log
	@cp $(SYNTH_SDC) $(SYNTH_DIR)/

# Prove a netlist equal to the RTL. eqcheck refuses paths through links and
# inputs in its own folder, so it runs in the real folder with inputs below.
# The reference reads the 96-entry tables past their end where a set index
# of 24 to 31 would point, and gatesyn ref writes those reads as x (its
# findings: x Index, x MemRead). The set fold never yields such an index, so
# golden_x is dont_care: under free the check ended undecided (ci-3).
equiv: $(SYNTH_NET)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from $(SYNTH_FILES)"
	@gatesyn ref --top wcb $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/wcb.libs.txt)) \
	  $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	  -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	@if [ "$(EQUIV_SCAN)" = 1 ]; then \
	  perl -0pi -e 's/,\s*scan_out\b(?=[\s,)])//; s/\boutput\s+(\[15:0\]\s+)?scan_out\s*;/wire $$1scan_out;/' $(EQUIV_DIR)/in/net.v; fi
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'wcb'"; \
	   echo "verilog_design2_top: 'wcb'"; \
	   echo "liberty_files: [$$(sed "s/.*/'&'/" $(SYNTH_DIR)/wcb.libs.txt | paste -sd, -)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_cfg', 'clk_media']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(EQUIV_IGNORE),echo "ignored_cells: [$(EQUIV_IGNORE)]";) \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	@echo "equiv: eqcheck on $(EQUIV_NETLIST), log in $(EQUIV_DIR)/eqcheck.log"
	@cd $$(readlink -f $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL (eqcheck exit $$status)"; exit 1; fi; \
	  echo "equiv: PASS"

# Show that equiv fails on a netlist with one gate changed
equiv-negative: $(SYNTH_NET)
	@mkdir -p $(SYNTH_DIR)/negative
	@perl -0pe 's/\bXOR2x2_ASAP7_75t_(\w+) /XNOR2x2_ASAP7_75t_$$1 /' $(SYNTH_NET) > $(SYNTH_DIR)/negative/wcb.changed.v
	@if cmp -s $(SYNTH_NET) $(SYNTH_DIR)/negative/wcb.changed.v; then echo "equiv-negative: no XOR2x2 to change"; exit 1; fi
	@echo "equiv-negative: one XOR2x2 made an XNOR2x2"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_NETLIST=$(SYNTH_DIR)/negative/wcb.changed.v EQUIV_DIR=$(SYNTH_DIR)/negative/equiv; then \
	  echo "equiv-negative: FAIL (the changed netlist passed)"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT (exit 1)' $(SYNTH_DIR)/negative/equiv/eqcheck.out || \
	  { echo "equiv-negative: FAIL (the check ended without a verdict of difference)"; exit 1; }
	@echo "equiv-negative: PASS (the changed netlist was refused)"

# Prove a layout netlist equal to the synthesized one, register by register.
# The layout keeps every register's name and polarity, so the strict mode
# pairs them at once; with the proof of the synthesized netlist against the
# RTL this gives the layout netlist against the RTL. Tap cells carry no
# function, and the stitched scan outputs are taken off both sides.
LAYOUT_NETLIST ?= $(BUILD)/pnr/4_place.v
LAYOUT_EQUIV   ?= $(BUILD)/pnr/equiv-layout
# A layout with spare cells names their prefix here. eqcheck's unread:
# spare asks for a reset on every register, which most of this design's
# data registers lack, so the spare instances are taken out of the copy
# instead, and the spare check holds the list to the islands.
LAYOUT_SPARES  ?=

equiv-layout: $(SYNTH_NET)
	@rm -rf $(LAYOUT_EQUIV)
	@mkdir -p $(LAYOUT_EQUIV)/in
	@cp $(SYNTH_NET) $(LAYOUT_EQUIV)/in/golden.v
	@cp $(LAYOUT_NETLIST) $(LAYOUT_EQUIV)/in/net.v
	@$(if $(LAYOUT_SPARES),$(PYTHON) scripts/strip_spares.py $(LAYOUT_EQUIV)/in/net.v $(LAYOUT_EQUIV)/in/net.v \
	  --prefix $(LAYOUT_SPARES) --list $(LAYOUT_EQUIV)/spares.txt,true)
	@perl -0pi -e 's/,\s*scan_out\b(?=[\s,)])//; s/\boutput\s+(\[15:0\]\s+)?scan_out\s*;/wire $$1scan_out;/' \
	  $(LAYOUT_EQUIV)/in/golden.v $(LAYOUT_EQUIV)/in/net.v
	@{ echo "input_paths: ['in/golden.v', 'in/net.v']"; \
	   echo "verilog_design1_top: 'wcb'"; \
	   echo "verilog_design2_top: 'wcb'"; \
	   echo "liberty_files: [$$(sed "s/.*/'&'/" $(SYNTH_DIR)/wcb.libs.txt | paste -sd, -)]"; \
	   echo "registers: paired"; \
	   echo "clock: ['clk_core', 'clk_cfg', 'clk_media']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(LAYOUT_EQUIV)/job.yaml
	@echo "equiv-layout: eqcheck on $(LAYOUT_NETLIST) against $(SYNTH_NET), log in $(LAYOUT_EQUIV)/eqcheck.log"
	@cd $$(readlink -f $(LAYOUT_EQUIV)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' eqcheck.out; \
	  $(PYTHON) -c "$$EQUIV_SUMMARY" report.json proof.txt || status=1; \
	  if [ $$status -ne 0 ]; then echo "equiv-layout: FAIL (eqcheck exit $$status)"; exit 1; fi; \
	  echo "equiv-layout: PASS"

# The verdict and the unpaired registers of each side, from eqcheck's report,
# for the spare check
define EQUIV_SUMMARY
import json, sys
report = json.load(open(sys.argv[1]))
unpaired = report["registers"]["unpaired"]
with open(sys.argv[2], "w") as out:
    out.write(f"verdict {report['verdict'].lower()}\nunpaired {unpaired[0]} {unpaired[1]}\n")
endef
export EQUIV_SUMMARY

# Show that equiv-layout fails on a layout netlist with one gate changed
equiv-layout-negative: $(SYNTH_NET)
	@mkdir -p $(BUILD)/pnr/negative
	@perl -0pe 's/\bNAND2x1_ASAP7_75t_(\w+) /AND2x2_ASAP7_75t_$$1 /' $(LAYOUT_NETLIST) > $(BUILD)/pnr/negative/4_place.changed.v
	@if cmp -s $(LAYOUT_NETLIST) $(BUILD)/pnr/negative/4_place.changed.v; then echo "equiv-layout-negative: no NAND2x1 to change"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-layout LAYOUT_NETLIST=$(BUILD)/pnr/negative/4_place.changed.v \
	  LAYOUT_EQUIV=$(BUILD)/pnr/negative/equiv-layout; then echo "equiv-layout-negative: FAIL (the changed netlist passed)"; exit 1; fi
	@echo "equiv-layout-negative: PASS (the changed netlist was refused)"
