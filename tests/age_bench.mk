# Age bound bench

AGE_DIR   := $(BUILD)/tb_age
AGE_FAULT := $(BUILD)/tb_age_fault
AGE_RUNS  := test=age_last_set test=fence_in_age_pass

.PHONY: bench-age bench-age-negative

# Write the file list of the age bench: $(call age_bench_list,RTL_LIST,FOLDER)
# The build rule names the locked bench's top, so the list names this bench's
# top after it, and the later option wins.
define age_bench_list
mkdir -p $(2)
cat $(1) macros/files.f > $(2)/bench.f
echo tests/age_bound_tb.sv >> $(2)/bench.f
echo '--top-module wcb_age_tb' >> $(2)/bench.f
endef

# Build the age bench on the RTL and run both of its runs
bench-age: BENCH_RUNS := $(AGE_RUNS)
bench-age:
	$(call age_bench_list,rtl/files.f,$(AGE_DIR))
	$(call verilate_bench,$(AGE_DIR)/bench.f,$(AGE_DIR))
	@$(call run_bench,$(AGE_DIR),,+verilator+rand+reset+2)

# Plant the late-queueing fault of tests/cases in a copy of the RTL and pass
# only when the age bound check of the last-set run fails on it
bench-age-negative: BENCH_RUNS := $(AGE_RUNS)
bench-age-negative:
	rm -rf $(AGE_FAULT)
	mkdir -p $(AGE_FAULT)
	cp -r rtl $(AGE_FAULT)/rtl
	patch -s -p1 -d $(AGE_FAULT) < tests/cases/age_late.patch
	sed 's|^rtl/|$(AGE_FAULT)/rtl/|' rtl/files.f > $(AGE_FAULT)/rtl.f
	$(call age_bench_list,$(AGE_FAULT)/rtl.f,$(AGE_FAULT))
	$(call verilate_bench,$(AGE_FAULT)/bench.f,$(AGE_FAULT))
	@-$(call run_bench,$(AGE_FAULT),,+verilator+rand+reset+2)
	@if grep -q '^BENCH FAIL .*later than the bound' '$(AGE_FAULT)/test=age_last_set.log'; then \
	  echo "bench-age-negative: PASS (the age bound check failed on the planted fault)"; \
	else \
	  echo "bench-age-negative: FAIL (the age bound check did not fail on the planted fault)"; exit 1; \
	fi
