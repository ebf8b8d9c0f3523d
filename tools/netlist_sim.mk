# Gate-level runs of the layout netlist in Poppy

NETSIM_NETLIST ?= $(PNR_DIR)/final.v
NETSIM_DIR     ?= $(BUILD)/netsim
NETSIM_CELLS   ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
NETSIM_MACROS  := $(shell cat macros/files.f)
NETSIM_CHAINS  := 16

# Chain to cut and reset synchronizer to tie off in the negative runs
NETSIM_CUT_CHAIN   ?= 5
NETSIM_RESET_FLOP  ?= u_reset_sync_cfg.stage
NETSIM_RESET_PORTS ?= cfg_

# The kit models only the RVT cells, so the L and SL cells are mapped onto
# them and cells without a function (taps, fillers) get empty stubs, all in
# a file written to the build folder.
NETSIM_PREPARE = $(PYTHON) scripts/netlist_sim.py
NETSIM_LIBRARY = $(addprefix -v ,$(NETSIM_CELLS) $(NETSIM_DIR)/cells.v $(NETSIM_MACROS))
NETSIM_RUN = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --cache $(NETSIM_DIR)/cache $(NETSIM_LIBRARY)

.PHONY: scan-sim scan-sim-negative reset-sim reset-sim-negative netsim-prepare

# Run one testbench on one netlist
# $(1) netlist, $(2) testbench, $(3) log, $(4) extra arguments. The exit
# status is kept in a file, because the log goes through tee.
define netsim_run
	@echo "netlist sim: $(2) on $(1), log in $(3)"
	@start=$$(date +%s.%N); \
	{ $(NETSIM_RUN) $(1) tb/$(2).sv --top $(2) $(4) 2>&1; echo $$? > $(3).status; } \
	  | grep --line-buffered -v -e ': warning: ' -e '^poppy: warning' | tee $(3); \
	printf 'netlist sim: $(2) took %.1f s, exit status %s\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" "$$(cat $(3).status)"
endef

# Check the last line of a run
# $(1) log, $(2) line that passes
define netsim_verdict
	@last=$$(grep -v -e '^\s*$$' -e '^poppy: ' -e '^ERROR: ' -e '^ *Time: ' $(1) | tail -n 1); \
	if [ "$$(cat $(1).status)" = 0 ] && [ "$$last" = "$(2)" ]; then \
	  echo "netlist sim: $(notdir $(1)) passed"; \
	else \
	  echo "netlist sim: $(notdir $(1)) FAILED"; exit 1; \
	fi
endef

# Map the cells and trace the chains of the netlist
$(NETSIM_DIR)/chains.txt $(NETSIM_DIR)/cells.v &: $(NETSIM_NETLIST) scripts/netlist_sim.py
	@mkdir -p $(NETSIM_DIR)
	$(NETSIM_PREPARE) prepare $(NETSIM_NETLIST) --models $(NETSIM_CELLS) $(NETSIM_MACROS) \
	  --chains $(NETSIM_CHAINS) $(if $(LAYOUT_SPARES),--spare-prefix $(LAYOUT_SPARES)) --out $(NETSIM_DIR)

netsim-prepare: $(NETSIM_DIR)/chains.txt

# Shift a pattern through every chain
scan-sim: netsim-prepare
	$(call netsim_run,$(NETSIM_NETLIST),scan_shift_tb,$(NETSIM_DIR)/scan_shift.log,+chains=$(NETSIM_DIR)/chains.txt)
	$(call netsim_verdict,$(NETSIM_DIR)/scan_shift.log,SCAN PASS)

# Cut one chain in a copy of the netlist and show that the shift fails.
# The chain table stays that of the intact netlist.
scan-sim-negative: netsim-prepare
	@mkdir -p $(NETSIM_DIR)/negative
	$(NETSIM_PREPARE) cut-chain $(NETSIM_NETLIST) --models $(NETSIM_CELLS) $(NETSIM_MACROS) \
	  --chains $(NETSIM_CHAINS) --chain $(NETSIM_CUT_CHAIN) --out $(NETSIM_DIR)/negative/chain_cut.v
	$(call netsim_run,$(NETSIM_DIR)/negative/chain_cut.v,scan_shift_tb,$(NETSIM_DIR)/negative/scan_shift.log,+chains=$(NETSIM_DIR)/chains.txt)
	@if [ "$$(cat $(NETSIM_DIR)/negative/scan_shift.log.status)" != 0 ] \
	  && grep -q '^scan: chain $(NETSIM_CUT_CHAIN): [0-9]* bits checked, [1-9]' $(NETSIM_DIR)/negative/scan_shift.log \
	  && grep -q '^SCAN FAIL' $(NETSIM_DIR)/negative/scan_shift.log; then \
	  echo "scan-sim-negative: PASS (the cut chain $(NETSIM_CUT_CHAIN) failed the shift)"; \
	else \
	  echo "scan-sim-negative: FAIL (the cut chain was not found)"; exit 1; \
	fi

# Reset from an unknown state and check the control outputs
reset-sim: netsim-prepare
	$(call netsim_run,$(NETSIM_NETLIST),reset_x_tb,$(NETSIM_DIR)/reset_x.log,)
	$(call netsim_verdict,$(NETSIM_DIR)/reset_x.log,X CHECK PASS)

# Tie one reset synchronizer to its released value in a copy of the netlist
# and show that the outputs of its domain stay unknown
reset-sim-negative: netsim-prepare
	@mkdir -p $(NETSIM_DIR)/negative
	$(NETSIM_PREPARE) drop-reset $(NETSIM_NETLIST) --flop $(NETSIM_RESET_FLOP) --value "1'b0" \
	  --out $(NETSIM_DIR)/negative/reset_dropped.v
	$(call netsim_run,$(NETSIM_DIR)/negative/reset_dropped.v,reset_x_tb,$(NETSIM_DIR)/negative/reset_x.log,)
	@if [ "$$(cat $(NETSIM_DIR)/negative/reset_x.log.status)" != 0 ] \
	  && grep -q '^reset: $(NETSIM_RESET_PORTS)[a-z_]* *unknown in [1-9]' $(NETSIM_DIR)/negative/reset_x.log \
	  && grep -q '^X CHECK FAIL' $(NETSIM_DIR)/negative/reset_x.log; then \
	  echo "reset-sim-negative: PASS ($(NETSIM_RESET_PORTS)* outputs stayed unknown without their reset)"; \
	else \
	  echo "reset-sim-negative: FAIL (no $(NETSIM_RESET_PORTS)* output was unknown)"; exit 1; \
	fi
