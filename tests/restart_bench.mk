# Core reset restart bench

RESTART_DIR   := $(BUILD)/tb_restart
RESTART_FAULT := $(BUILD)/tb_restart_fault
RESTART_RUNS  := test=restart_sweep

.PHONY: bench-restart bench-restart-negative

# Write the file list of the restart bench: $(call restart_bench_list,RTL_LIST,FOLDER)
# The build rule names the locked bench's top, so the list names this bench's
# top after it, and the later option wins.
define restart_bench_list
mkdir -p $(2)
cat $(1) macros/files.f > $(2)/bench.f
echo tests/restart_tb.sv >> $(2)/bench.f
echo '--top-module wcb_restart_tb' >> $(2)/bench.f
endef

# Build the restart bench on the RTL and run its sweep
bench-restart: BENCH_RUNS := $(RESTART_RUNS)
bench-restart:
	$(call restart_bench_list,rtl/files.f,$(RESTART_DIR))
	$(call verilate_bench,$(RESTART_DIR)/bench.f,$(RESTART_DIR))
	@$(call run_bench,$(RESTART_DIR),,+verilator+rand+reset+2)

# Plant the inverted restart state of tests/cases in a copy of the RTL and
# pass only when the sweep reports a lost block or fence on it
bench-restart-negative: BENCH_RUNS := $(RESTART_RUNS)
bench-restart-negative:
	rm -rf $(RESTART_FAULT)
	mkdir -p $(RESTART_FAULT)
	cp -r rtl $(RESTART_FAULT)/rtl
	patch -s -p1 -d $(RESTART_FAULT) < tests/cases/restart_inverted.patch
	sed 's|^rtl/|$(RESTART_FAULT)/rtl/|' rtl/files.f > $(RESTART_FAULT)/rtl.f
	$(call restart_bench_list,$(RESTART_FAULT)/rtl.f,$(RESTART_FAULT))
	$(call verilate_bench,$(RESTART_FAULT)/bench.f,$(RESTART_FAULT))
	@-$(call run_bench,$(RESTART_FAULT),,+verilator+rand+reset+2)
	@if grep -q '^BENCH FAIL .*\(block [0-9a-f]* lost\|fence lost\)' '$(RESTART_FAULT)/test=restart_sweep.log'; then \
	  echo "bench-restart-negative: PASS (the sweep lost a block or fence on the planted fault)"; \
	else \
	  echo "bench-restart-negative: FAIL (the sweep did not report a lost block or fence on the planted fault)"; exit 1; \
	fi
