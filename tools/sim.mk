# Lint and testbench runs

VERILATOR ?= verilator
POPPY     ?= poppy
SIM_DIR   := $(BUILD)/tb
PERIOD_NS ?= 1.111
SIM_SEED  ?= 1
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_FILES ?= model/wcb_model.sv tb/wcb_tb.sv
BENCH_RTL   ?= rtl/files.f
# The runs of design.json, named as sign-off names them: an entry's
# plusargs without their plus signs, joined by commas. An entry such as
# +test=errors,fence_error is one run with one plusarg.
BENCH_DESIGN ?= design.json
BENCH_RUNS  := $(shell python3 -c 'import json,sys; print(" ".join(",".join(a.lstrip("+") for a in e.split()) for e in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))

.PHONY: lint bench bench-build bench-runs bench-seeds bench-sim bench-sim-negative bench-schedule-fault

# Lint the design with the macro models. The kit's cell models are read for
# the clock gate only, so their warnings are switched off.
lint:
	mkdir -p $(SIM_DIR)
	printf '`verilator_config\nlint_off -file "$(CELL_MODELS)"\n' > $(SIM_DIR)/cells.vlt
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timing --top-module wcb \
	  $(SIM_DIR)/cells.vlt -f rtl/files.f -f macros/files.f -v $(CELL_MODELS)

# Build the bench once, as sign-off does, from a random start state
$(SIM_DIR)/bench.f: $(BENCH_RTL) macros/files.f
	mkdir -p $(SIM_DIR)
	cat $(BENCH_RTL) macros/files.f > $@
	for file in $(BENCH_FILES); do echo $$file >> $@; done

# Build a bench from a file list into a folder: $(call verilate_bench,FILE_LIST,FOLDER)
# The bench's test program becomes one coroutine of about 200,000 lines of
# C++, which Verilator does not split. At -O1 the compiler took 7 minutes on
# it for the frozen bench and 15 to 40 for the patched one; at -O0, 39 s.
# Runs last well under a second either way, so the model is built at -O0.
define verilate_bench
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
  --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --top-module wcb_tb -f $(1) -v $(CELL_MODELS) --Mdir $(2)/verilator -o wcb_tb \
  > $(2)/verilator_build.log 2>&1 || (tail -40 $(2)/verilator_build.log; exit 1)
endef

bench-build: $(SIM_DIR)/bench.f
	$(call verilate_bench,$(SIM_DIR)/bench.f,$(SIM_DIR))

# Run the bench runs of one build with extra arguments and print a line for
# each: $(call run_bench,FOLDER,LOG_SUFFIX,EXTRA_ARGUMENTS). A run passes when
# its last line is BENCH PASS and its log holds no error.
define run_bench
failed=0; \
for run in $(BENCH_RUNS); do \
  log=$(1)/$$run$(2).log; \
  args="$$(python3 -c 'import json,sys; print(next((e for e in json.load(open(sys.argv[1]))["bench"]["plusargs"] if ",".join(a.lstrip("+") for a in e.split()) == sys.argv[2]), "+" + sys.argv[2].replace(",", " +")))' $(BENCH_DESIGN) $$run) +period_ns=$(PERIOD_NS)"; \
  start=$$(date +%s.%N); \
  $(1)/verilator/wcb_tb $$args $(3) > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
  grep -h '^FIGURE' $$log || true; \
  printf '%-20s %-10s %s %6.2f s\n' $$run "$(2)" $$verdict $$seconds; \
done; \
[ $$failed -eq 0 ]
endef

# Run every bench run from the one build, then again from other random start states
bench: bench-build
	@status=0; \
	$(MAKE) --no-print-directory bench-runs || status=1; \
	$(MAKE) --no-print-directory bench-seeds || status=1; \
	exit $$status

bench-runs:
	@$(call run_bench,$(SIM_DIR),,+verilator+rand+reset+2)

# Random start states that once tripped the checks before reset reached them
# (seed 4 fired the bank schedule check at 1 ns, seed 14 the directory's D1
# check)
BENCH_SEEDS ?= 4 5 9 14

bench-seeds:
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  echo "start state seed $$seed"; \
	  ( $(call run_bench,$(SIM_DIR),.seed$$seed,+verilator+rand+reset+2 +verilator+seed+$$seed) ) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-seeds: FAIL"; exit 1; fi; \
	echo "bench-seeds: every run passed from seeds $(BENCH_SEEDS)"

# Plant the schedule fault of tests/cases in a copy of the RTL and pass only
# when the bank scheduler's schedule check fires on it
FAULT_DIR := $(BUILD)/schedule_fault

bench-schedule-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	cp -r rtl $(FAULT_DIR)/rtl
	patch -s -p1 -d $(FAULT_DIR) < tests/cases/schedule_fault.patch
	sed 's|^rtl/|$(FAULT_DIR)/rtl/|' rtl/files.f > $(FAULT_DIR)/bench.f
	cat macros/files.f >> $(FAULT_DIR)/bench.f
	for file in $(BENCH_FILES); do echo $$file >> $(FAULT_DIR)/bench.f; done
	$(call verilate_bench,$(FAULT_DIR)/bench.f,$(FAULT_DIR))
	@-$(call run_bench,$(FAULT_DIR),,+verilator+rand+reset+2)
	@if grep -l 'wcb_bank_sched.sv:[0-9]*: Assertion failed' $(FAULT_DIR)/*.log; then \
	  echo "bench-schedule-fault: PASS (the schedule check fired on the planted fault)"; \
	else \
	  echo "bench-schedule-fault: FAIL (the schedule check did not fire)"; exit 1; \
	fi

# The same runs in the simulator, four-state
bench-sim: $(SIM_DIR)/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$run.sim.log; \
	  args="$$(python3 -c 'import json,sys; print(next((e for e in json.load(open(sys.argv[1]))["bench"]["plusargs"] if ",".join(a.lstrip("+") for a in e.split()) == sys.argv[2]), "+" + sys.argv[2].replace(",", " +")))' $(BENCH_DESIGN) $$run) +period_ns=$(PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(SIM_DIR)/bench.f -v $(CELL_MODELS) --top wcb_tb --seed $(SIM_SEED) --threads $(THREADS) \
	    --cache $(SIM_DIR)/poppy_cache $$args > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^\s*$$' -e '^poppy: ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-20s %s %6.2f s\n' $$run $$verdict $$seconds; \
	done; \
	exit $$failed

# Plant the block commit kept through a core reset of tests/cases in a copy
# of the RTL and pass only when the four-state runs end in BENCH FAIL on it.
# The kept flop is unknown after the power-up reset, so the first block
# count after reset is unknown too. A run that ends in neither verdict, such
# as a build error, fails this check.
SIM_KEPT_DIR := $(BUILD)/sim_kept

bench-sim-negative:
	rm -rf $(SIM_KEPT_DIR)
	mkdir -p $(SIM_KEPT_DIR)
	cp -r rtl $(SIM_KEPT_DIR)/rtl
	patch -s -p1 -d $(SIM_KEPT_DIR) < tests/cases/complete_delayed_kept.patch
	sed 's|^rtl/|$(SIM_KEPT_DIR)/rtl/|' rtl/files.f > $(SIM_KEPT_DIR)/rtl.f
	-$(MAKE) --no-print-directory bench-sim BUILD=$(SIM_KEPT_DIR) BENCH_RTL=$(SIM_KEPT_DIR)/rtl.f
	@caught=0; total=0; status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_KEPT_DIR)/tb/$$run.sim.log; \
	  total=$$((total + 1)); \
	  if grep -q '^BENCH FAIL' $$log 2>/dev/null; then caught=$$((caught + 1)); \
	  elif ! grep -q '^BENCH PASS' $$log 2>/dev/null; then echo "bench-sim-negative: $$run ended in no verdict"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ] || [ $$caught -eq 0 ]; then \
	  echo "bench-sim-negative: FAIL ($$caught of $$total four-state runs failed on the kept commit)"; exit 1; \
	fi; \
	echo "bench-sim-negative: PASS ($$caught of $$total four-state runs failed on the kept commit)"
