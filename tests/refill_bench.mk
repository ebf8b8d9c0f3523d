# Directory refill bench

REFILL_DIR     := $(BUILD)/tb_refill
REFILL_RELEASE := $(BUILD)/tb_refill_release
REFILL_ISSUED  := $(BUILD)/tb_refill_issued
REFILL_RUNS    := test=refill test=state_order

.PHONY: bench-refill bench-refill-negative

# Write the file list of the refill bench: $(call refill_bench_list,RTL_LIST,FOLDER)
# The build rule names the locked bench's top, so the list names this bench's
# top after it, and the later option wins. The state monitor reads the
# directory by hierarchical name, which this build of the RTL keeps.
define refill_bench_list
mkdir -p $(2)
cat $(1) macros/files.f > $(2)/bench.f
echo '+define+WCB_STATE_MONITOR' >> $(2)/bench.f
echo tests/refill_tb.sv >> $(2)/bench.f
echo '--top-module wcb_refill_tb' >> $(2)/bench.f
endef

# Plant a fault of tests/cases in a copy of the RTL and build the bench on it:
# $(call refill_fault_build,PATCH,FOLDER)
define refill_fault_build
rm -rf $(2)
mkdir -p $(2)
cp -r rtl $(2)/rtl
patch -s -p1 -d $(2) < $(1)
sed 's|^rtl/|$(2)/rtl/|' rtl/files.f > $(2)/rtl.f
$(call refill_bench_list,$(2)/rtl.f,$(2))
$(call verilate_bench,$(2)/bench.f,$(2))
endef

# Build the refill bench on the RTL and run both of its runs
bench-refill: BENCH_RUNS := $(REFILL_RUNS)
bench-refill:
	$(call refill_bench_list,rtl/files.f,$(REFILL_DIR))
	$(call verilate_bench,$(REFILL_DIR)/bench.f,$(REFILL_DIR))
	@$(call run_bench,$(REFILL_DIR),,+verilator+rand+reset+2)

# Plant the lost release and the inverted EVICTING condition in copies of the
# RTL and pass only when the refill run names the stuck set on the first and
# the state monitor names the illegal change on the second
bench-refill-negative: BENCH_RUNS := $(REFILL_RUNS)
bench-refill-negative:
	$(call refill_fault_build,tests/cases/refill_lost_release.patch,$(REFILL_RELEASE))
	@-$(call run_bench,$(REFILL_RELEASE),,+verilator+rand+reset+2)
	$(call refill_fault_build,tests/cases/issued_state.patch,$(REFILL_ISSUED))
	@-$(call run_bench,$(REFILL_ISSUED),,+verilator+rand+reset+2)
	@status=0; \
	if grep -q '^BENCH FAIL set 6: fourth way not allocated' '$(REFILL_RELEASE)/test=refill.log'; then \
	  echo "bench-refill-negative: PASS (the refill run named set 6 on the lost release)"; \
	else \
	  echo "bench-refill-negative: FAIL (the refill run did not name set 6 on the lost release)"; status=1; \
	fi; \
	if grep -q '^BENCH FAIL entry 120 (set 30, way 0): state EVICTING to INVALID' '$(REFILL_ISSUED)/test=state_order.log'; then \
	  echo "bench-refill-negative: PASS (the state monitor caught entry 120 leaving EVICTING for INVALID)"; \
	else \
	  echo "bench-refill-negative: FAIL (the state monitor did not catch entry 120 skipping ISSUED)"; status=1; \
	fi; \
	exit $$status
