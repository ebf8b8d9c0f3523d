# Corncockle-WCB build

BUILD   ?= build
THREADS ?= 4

.PHONY: all ci ci-signoff ci-equiv ci-early clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include model/model.mk
include tools/netlist_sim.mk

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

clean:
	rm -rf $(BUILD)/*
