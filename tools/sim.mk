# Lint and testbench runs

VERILATOR ?= verilator
POPPY     ?= poppy
SIM_DIR   := $(BUILD)/tb
PERIOD_NS ?= 1.111
SIM_SEED  ?= 1
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_FILES := model/wcb_model.sv tb/wcb_tb.sv
BENCH_RUNS  := test=workload test=snoop test=fence_flush test=age test=conflict test=stride \
               test=regs test=errors test=reset_core test=reset_cfg test=reset_media test=ordering

.PHONY: lint bench bench-build bench-sim

# Lint the design with the macro models. The kit's cell models are read for
# the clock gate only, so their warnings are switched off.
lint:
	mkdir -p $(SIM_DIR)
	printf '`verilator_config\nlint_off -file "$(CELL_MODELS)"\n' > $(SIM_DIR)/cells.vlt
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timing --top-module wcb \
	  $(SIM_DIR)/cells.vlt -f rtl/files.f -f macros/files.f -v $(CELL_MODELS)

# Build the bench once, as sign-off does, from a random start state
$(SIM_DIR)/bench.f: rtl/files.f macros/files.f
	mkdir -p $(SIM_DIR)
	cat rtl/files.f macros/files.f > $@
	for file in $(BENCH_FILES); do echo $$file >> $@; done

bench-build: $(SIM_DIR)/bench.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module wcb_tb -f $(SIM_DIR)/bench.f -v $(CELL_MODELS) --Mdir $(SIM_DIR)/verilator -o wcb_tb \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator_build.log; exit 1)

# Run every bench run from the one build; a run passes when its last line is BENCH PASS
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  args="$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=$(PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/wcb_tb $$args +verilator+rand+reset+2 > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  grep -h '^FIGURE' $$log || true; \
	  printf '%-20s %s %6.2f s\n' $$run $$verdict $$seconds; \
	done; \
	exit $$failed

# The same runs in the simulator, four-state
bench-sim: $(SIM_DIR)/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$run.sim.log; \
	  args="$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=$(PERIOD_NS)"; \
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
