# Core reset restart bench

RESTART_DIR   := $(BUILD)/tb_restart
RESTART_FAULT := $(BUILD)/tb_restart_fault
RESTART_KEPT  := $(BUILD)/tb_restart_kept
RESTART_RUNS  := test=restart_sweep test=reset_in_readout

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

# Plant a fault of tests/cases in a copy of the RTL and build the bench on it:
# $(call restart_fault_build,PATCH,FOLDER)
define restart_fault_build
rm -rf $(2)
mkdir -p $(2)
cp -r rtl $(2)/rtl
patch -s -p1 -d $(2) < $(1)
sed 's|^rtl/|$(2)/rtl/|' rtl/files.f > $(2)/rtl.f
$(call restart_bench_list,$(2)/rtl.f,$(2))
$(call verilate_bench,$(2)/bench.f,$(2))
endef

# Build the restart bench on the RTL and run both of its runs
bench-restart: BENCH_RUNS := $(RESTART_RUNS)
bench-restart:
	$(call restart_bench_list,rtl/files.f,$(RESTART_DIR))
	$(call verilate_bench,$(RESTART_DIR)/bench.f,$(RESTART_DIR))
	@$(call run_bench,$(RESTART_DIR),,+verilator+rand+reset+2)

# Plant the inverted restart state and the block commit kept through a core
# reset in copies of the RTL, and pass only when the sweep reports a lost
# block or fence on the first and the read-out run names the block sent or
# the fence failed after the reset on the second
bench-restart-negative: BENCH_RUNS := $(RESTART_RUNS)
bench-restart-negative:
	$(call restart_fault_build,tests/cases/restart_inverted.patch,$(RESTART_FAULT))
	@-$(call run_bench,$(RESTART_FAULT),,+verilator+rand+reset+2)
	$(call restart_fault_build,tests/cases/complete_delayed_kept.patch,$(RESTART_KEPT))
	@-$(call run_bench,$(RESTART_KEPT),,+verilator+rand+reset+2)
	@status=0; \
	if grep -q '^BENCH FAIL .*\(block [0-9a-f]* lost\|fence lost\)' '$(RESTART_FAULT)/test=restart_sweep.log'; then \
	  echo "bench-restart-negative: PASS (the sweep lost a block or fence on the inverted restart state)"; \
	else \
	  echo "bench-restart-negative: FAIL (the sweep did not report a lost block or fence on the inverted restart state)"; status=1; \
	fi; \
	if grep -q '^BENCH FAIL reset [0-9]* cycles after fence acceptance, [0-9]*-cycle reset: \(block [0-9a-f]* sent after the core reset\|fence after the media reset done with error 1, expected 0\)' '$(RESTART_KEPT)/test=reset_in_readout.log'; then \
	  echo "bench-restart-negative: PASS (the read-out run caught the block committed after the core reset)"; \
	else \
	  echo "bench-restart-negative: FAIL (the read-out run did not catch the block committed after the core reset)"; status=1; \
	fi; \
	exit $$status
