# ECO on the frozen routed design, with gatesyn and laypnr

ECO_DIR     ?= $(BUILD)/eco
ECO_PATCH   ?= eco/change.patch
ECO_SCRIPT  ?= eco/eco.tcl
ECO_THREADS ?= $(PNR_ROUTE_THREADS)
ECO_SOURCES := rtl model tb macros
ECO_START   := $(PNR_DIR)/final.odb

# The stage times the start on the frozen design's sign-off parasitics when
# a sign-off run of it is at hand, and on laypnr's own extraction otherwise.
ECO_SPEF_DIR ?= $(if $(wildcard $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef),$(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics)

ECO_IN := $(PNR_SETTINGS) flow/eco_change.tcl $(PNR_SDC) scripts/merge_gds.py \
  tools/hooks/finish_route.tcl tools/hooks/check_wiring.tcl tools/synth.tcl rtl/files.f $(SYNTH_RTL) $(ECO_PATCH) $(ECO_SCRIPT) \
  $(PNR_DIR)/final.stamp $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/../report.json)

ECO_RUN = env HOOK_DIR=$(CURDIR)/tools/hooks PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(ECO_DIR) \
  REPORTS_DIR=$(ECO_DIR)/reports ECO_START=$(ECO_DIR)/start.odb ECO_SCRIPT=$(ECO_SCRIPT) ECO_PATCH=$(ECO_PATCH) SDC_FILE=$(PNR_SDC) \
  ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
  laypnr -threads $(ECO_THREADS) -no_splash -exit

.PHONY: eco

eco: $(ECO_DIR)/eco.stamp

# The stamp holds a hash of the patch, the edits, the stage's scripts and the
# frozen database's own stamp, as the layout stages do.
$(ECO_DIR)/eco.stamp: $(PNR_DIR)/final.stamp pnr-force
	@sum=$$( { echo $(ECO_START) $(PNR_PLATFORM); cat $(ECO_IN); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ -f $(ECO_DIR)/final.def ] && [ -f $(ECO_DIR)/final.gds ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "eco: up to date"; exit 0; \
	fi; \
	for file in $(ECO_PATCH) $(ECO_SCRIPT); do \
	  [ -f $$file ] || { echo "eco: $$file is missing"; exit 1; }; \
	done; \
	rm -rf $@ $(ECO_DIR)/src $(ECO_DIR)/syn $(ECO_DIR)/reports $(ECO_DIR)/logs; \
	rm -f $(ECO_DIR)/start.odb $(addprefix $(ECO_DIR)/final.,odb def v gds); \
	mkdir -p $(ECO_DIR)/src $(ECO_DIR)/syn $(ECO_DIR)/reports $(ECO_DIR)/logs; \
	echo "eco: copying $(ECO_SOURCES) to $(ECO_DIR)/src"; \
	cp -r $(ECO_SOURCES) design.json $(ECO_DIR)/src/; \
	if grep -q '^--- ' $(ECO_PATCH); then \
	  echo "eco: applying $(ECO_PATCH)"; \
	  patch -p1 --batch --forward -d $(ECO_DIR)/src < $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }; \
	  sed -i -E 's#^(rtl|macros)/#$(ECO_DIR)/src/\1/#' $(ECO_DIR)/src/rtl/files.f; \
	  echo "eco: synthesizing the patched RTL, log in $(ECO_DIR)/syn/synth.log"; \
	  gatesyn tools/synth.tcl $(ECO_DIR)/syn $(ECO_DIR)/src/rtl/files.f $(SYNTH_FUNC_SDC) $(THREADS) \
	    > $(ECO_DIR)/syn/synth.log 2>&1 || { tail -30 $(ECO_DIR)/syn/synth.log; echo "eco: synthesis FAILED"; exit 1; }; \
	  grep -E '^synth:|FLOW-04[012]|ERROR' $(ECO_DIR)/syn/synth.log; \
	else \
	  echo "eco: $(ECO_PATCH) holds no change, so the frozen netlist stands"; \
	  cp $(SYNTH_NET) $(ECO_DIR)/syn/wcb.synth.v; \
	fi; \
	sed -i -E 's#"(rtl|model|tb|macros)/#"$(ECO_DIR)/src/\1/#' $(ECO_DIR)/src/design.json; \
	echo "eco: copying $(ECO_START) to $(ECO_DIR)/start.odb"; \
	cp $(ECO_START) $(ECO_DIR)/start.odb; \
	echo "eco: stage with $(ECO_THREADS) threads, log in $(ECO_DIR)/logs/eco.log"; \
	/usr/bin/time -f "eco: stage took %e s and %M kB" -o $(ECO_DIR)/logs/eco.time \
	  $(ECO_RUN) -log $(ECO_DIR)/logs/eco.log flow/eco_change.tcl > /dev/null 2>&1; \
	status=$$?; \
	cat $(ECO_DIR)/logs/eco.time; \
	grep -E '^(eco|merge_gds):|\[(ERROR|WARNING) (FLW|PSM|DRT)' $(ECO_DIR)/logs/eco.log; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO_DIR)/logs/eco.log; echo "eco: FAILED"; exit 1; fi; \
	echo $$sum > $@

# Equivalence of the ECO in the two steps of CI: the patched RTL against
# its synthesized netlist, then the ECO netlist against that netlist,
# register by register
.PHONY: eco-equiv eco-scan-sim eco-reset-sim eco-bench

# The patched bench, every run and start state of the frozen one and each
# test that the patch adds to design.json, run alone. A design.json entry
# may run several tests in turn (+test=errors,fence_error).
ECO_BENCH_TESTS = $(shell sed -n 's/^ *"+test=\([a-z_,]*\)",\{0,1\}$$/\1/p' $(ECO_DIR)/src/design.json | tr ',' ' ')
ECO_BENCH_RUNS = $(BENCH_RUNS) $(filter-out $(BENCH_RUNS),$(addprefix test=,$(ECO_BENCH_TESTS)))

ECO_BENCH_FILES = $(ECO_DIR)/src/model/wcb_model.sv $(ECO_DIR)/src/tb/wcb_tb.sv

eco-bench: eco
	rm -f $(ECO_DIR)/tb/bench.f
	$(MAKE) --no-print-directory bench SIM_DIR=$(ECO_DIR)/tb BENCH_RTL=$(ECO_DIR)/src/rtl/files.f \
	  BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Faults planted in the logic that the patch adds, one at a time, each in a
# copy of the patched RTL. The patched bench is built on the copy and runs
# every run of make eco-bench once, from the first start state; the fault is
# caught when a run fails. eco-faults passes only when every fault is caught
# (eco-bench first shows that every run passes with no fault). A fault file
# that does not apply, changes nothing or does not build is an error.
ECO_FAULT_DIR   := $(ECO_DIR)/faults
ECO_FAULTS      ?= $(sort $(wildcard tests/cases/eco_faults/*.patch))
ECO_FAULT_FIRST := tests/cases/eco_fault_negative.patch

.PHONY: eco-faults eco-faults-negative eco-fault-one

# One fault: make eco-fault-one FAULT=FILE BENCH_RUNS="the runs of eco-bench"

eco-fault-one: eco
	@name=$$(basename "$(FAULT)" .patch); dir=$(ECO_FAULT_DIR)/$$name; \
	[ -f "$(FAULT)" ] || { echo "$$name: ERROR (no fault file $(FAULT))"; exit 1; }; \
	rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_DIR)/src/rtl $$dir/rtl; \
	patch -s -p1 --batch --forward -d $$dir < $(FAULT) > $$dir/patch.log 2>&1 || { echo "$$name: ERROR (the fault does not apply)"; exit 1; }; \
	if diff -rq $(ECO_DIR)/src/rtl $$dir/rtl > /dev/null; then echo "$$name: ERROR (the fault changes nothing)"; exit 1; fi; \
	sed "s|^$(ECO_DIR)/src/rtl/|$$dir/rtl/|" $(ECO_DIR)/src/rtl/files.f > $$dir/bench.f; \
	cat macros/files.f >> $$dir/bench.f; \
	for file in $(ECO_BENCH_FILES); do echo $$file >> $$dir/bench.f; done; \
	[ $$(grep -c "^$$dir/rtl/" $$dir/bench.f) -eq $$(grep -c . $(ECO_DIR)/src/rtl/files.f) ] || { echo "$$name: ERROR (the bench would not read the copy)"; exit 1; }; \
	( $(call verilate_bench,$$dir/bench.f,$$dir) ) > /dev/null || { echo "$$name: ERROR (the bench does not build, $$dir/verilator_build.log)"; exit 1; }; \
	( $(call run_bench,$$dir,,+verilator+rand+reset+2) ) > $$dir/runs.txt 2>&1; \
	runs=$$(grep -c -E ' (pass|FAIL) +[0-9.]+ s$$' $$dir/runs.txt); \
	[ $$runs -eq $(words $(BENCH_RUNS)) ] || { echo "$$name: ERROR ($$runs of $(words $(BENCH_RUNS)) runs reported, $$dir/runs.txt)"; exit 1; }; \
	failing=$$(awk '$$NF == "s" && $$(NF-2) == "FAIL" {print $$1}' $$dir/runs.txt | tr '\n' ' '); \
	if [ -z "$$failing" ]; then echo "$$name: SURVIVED (every run passed)"; exit 1; fi; \
	echo "$$name: caught by $$failing"; \
	for run in $$failing; do \
	  echo "  $$run: $$( { grep -E 'BENCH FAIL|CHECK FAILED|%Error|%Fatal|Assertion failed' $$dir/$$run.log || tail -n 1 $$dir/$$run.log; } | head -n 1 | cut -c1-160)"; \
	done

eco-faults: eco-bench
	@total=0; caught=0; \
	for fault in $(ECO_FAULTS); do \
	  total=$$((total + 1)); \
	  if $(MAKE) --no-print-directory eco-fault-one FAULT=$$fault BENCH_RUNS="$(ECO_BENCH_RUNS)"; then caught=$$((caught + 1)); fi; \
	done; \
	if [ $$total -eq 0 ]; then echo "eco-faults: FAIL (no fault files in tests/cases/eco_faults)"; exit 1; fi; \
	if [ $$caught -ne $$total ]; then echo "eco-faults: FAIL ($$caught of $$total faults caught)"; exit 1; fi; \
	echo "eco-faults: PASS ($$caught of $$total faults caught)"

# The same check on a change that no output shows must report it as a survivor
eco-faults-negative: eco
	@$(MAKE) --no-print-directory eco-faults ECO_FAULTS=$(ECO_FAULT_FIRST) > $(ECO_DIR)/faults-negative.txt 2>&1; \
	status=$$?; grep -v -e '^make' -e '^test=' -e '^FIGURE' -e '^start state' $(ECO_DIR)/faults-negative.txt; \
	if [ $$status -eq 0 ]; then \
	  echo "eco-faults-negative: FAIL (a fault that changes no output passed as caught)"; exit 1; fi; \
	grep -q 'SURVIVED' $(ECO_DIR)/faults-negative.txt || { echo "eco-faults-negative: FAIL (no survivor reported)"; exit 1; }; \
	echo "eco-faults-negative: PASS (the fault that changes no output was reported as a survivor)"

eco-equiv: eco
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_DIR)/syn SYNTH_FILES=$(ECO_DIR)/src/rtl/files.f EQUIV_DIR=$(ECO_DIR)/equiv
	$(MAKE) --no-print-directory equiv-layout SYNTH_DIR=$(ECO_DIR)/syn LAYOUT_NETLIST=$(ECO_DIR)/final.v LAYOUT_EQUIV=$(ECO_DIR)/equiv-layout

# Shift every chain of the ECO netlist, and reset it from an unknown state
eco-scan-sim: eco
	$(MAKE) --no-print-directory scan-sim NETSIM_NETLIST=$(ECO_DIR)/final.v NETSIM_DIR=$(ECO_DIR)/netsim

eco-reset-sim: eco
	$(MAKE) --no-print-directory reset-sim NETSIM_NETLIST=$(ECO_DIR)/final.v NETSIM_DIR=$(ECO_DIR)/netsim

# The ECO's layout in the place of the frozen one, for the region table,
# the margins and the hand-off, on the parasitics of the ECO's own sign-off
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/wcb_eco
ECO_LAYOUT = LAYOUT_DIR=$(ECO_DIR) LAYOUT_STAMP=$(ECO_DIR)/eco.stamp MARGIN_DIR=$(ECO_DIR)/margins \
  MARGIN_SPEF=$(ECO_SIGNOFF_DIR)/parasitics MARGIN_SINKS=$(ECO_DIR)/margins/final_arrivals.txt \
  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_VIEW_DIR=$(ECO_DIR)/handoff_views HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check \
  LAYOUT_NAME="the ECO of $(ECO_PATCH) and $(ECO_SCRIPT) on the frozen layout"

.PHONY: eco-clock-table eco-margins eco-handoff eco-handoff-check eco-route-check eco-final-figures eco-layout-picture

eco-clock-table: eco
	$(MAKE) --no-print-directory clock-table-final $(ECO_LAYOUT)

eco-margins: eco-clock-table
	$(MAKE) --no-print-directory margins $(ECO_LAYOUT)

eco-handoff: eco
	$(MAKE) --no-print-directory layout-handoff $(ECO_LAYOUT)

eco-handoff-check: eco
	$(MAKE) --no-print-directory layout-handoff-check $(ECO_LAYOUT)

# Floorplan and scan targets, SLVT share and snoop hit latency of the ECO
eco-route-check: eco
	@$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(ECO_DIR)/final.def --settings $(PNR_SETTINGS) --pdn flow/pdn.tcl \
	  --lef-dir $(PNR_PLATFORM)/lef

eco-final-figures: eco
	@$(PYTHON) scripts/final_figures.py --netlist $(ECO_DIR)/final.v --snoop-log $(ECO_DIR)/tb/test=snoop.log

eco-layout-picture: eco
	@$(PYTHON) scripts/layout_picture.py $(ECO_DIR)/final.def $(ECO_DIR)/final_routed.png \
	  --lef-dir $(PNR_PLATFORM)/lef --mark '^(eco_|u_egress_core\.(fence_error_hold|evt_fence_error)|u_regs\.(err_status_q|irq_enable_q)\\?\[5)' \
	  --mark-label "cells of the ECO"
