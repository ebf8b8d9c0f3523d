# Corncockle-WCB build

BUILD   ?= build
THREADS ?= 4

.PHONY: all ci ci-signoff ci-equiv ci-early ci-layout signoff final-figures final-figures-negative clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include model/model.mk
include tools/netlist_sim.mk
include tools/margins.mk

# The layout starts from the synthesized netlist
$(PNR_DIR)/1_floorplan.stamp: $(SYNTH_NET)

# Continuous integration, as the README names it
ci:
	python3 scripts/ci.py

ci-signoff:
	signoff run signoff/wcb.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/signoff

# The placed netlist against the RTL: the synthesized netlist is proved
# equal to the RTL, and the placed one to the synthesized one register by
# register.
ci-equiv: place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PNR_DIR)/4_place.v

ci-early: place
	signoff run signoff/wcb.toml --early $(PNR_DIR)/4_place.def --out $(BUILD)/ci/early

# The routed layout against the clock targets, with its scan chains shifted
# and its control outputs known after reset
ci-layout: route
	$(MAKE) --no-print-directory clock-table
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory reset-sim
	$(MAKE) --no-print-directory route-check

# Sign-off of the level: rebuild it to GDS, run every check of the sign-off
# command in both modes, then the project's own checks of the final layout.
# Every step runs even when one before it fails.
SIGNOFF_OWN := scan-sim reset-sim clock-table route-check final-figures

signoff: route views bench
	@status=0; \
	signoff run signoff/wcb.toml -j $(THREADS) --out $(BUILD)/signoff/wcb || status=1; \
	for target in $(SIGNOFF_OWN); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every step passed"

# SLVT share and snoop hit latency against their targets
final-figures: route bench
	@$(PYTHON) scripts/final_figures.py --netlist $(PNR_DIR)/final.v --snoop-log $(SIM_DIR)/test=snoop.log

final-figures-negative: route bench
	@if $(PYTHON) scripts/final_figures.py --netlist $(PNR_DIR)/final.v --snoop-log $(SIM_DIR)/test=snoop.log \
	  --slvt-max 0 --latency-max 1; then echo "final-figures-negative: FAIL (both misses passed)"; exit 1; fi
	@echo "final-figures-negative: PASS (the tightened targets failed)"

clean:
	rm -rf $(BUILD)/*
