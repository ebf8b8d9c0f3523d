# Corncockle-WCB build

BUILD   ?= build
THREADS ?= 4

.PHONY: all ci ci-signoff ci-equiv ci-early ci-layout ci-eco signoff eco-signoff eco-cone eco-cone-negative layout-picture final-figures final-figures-negative clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/margins.mk
include tools/handoff.mk
include tools/eco.mk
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

# The routed layout against the clock targets, with its scan chains shifted
# and its control outputs known after reset
ci-layout: route
	$(MAKE) --no-print-directory clock-table
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory reset-sim
	$(MAKE) --no-print-directory route-check

# The ECO on the routed layout: its stage, the equivalence of its netlist in
# the two steps of ci-equiv, its scan chains, and the sign-off's lock, design
# and bench checks on the patched sources
ci-eco: route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory eco-scan-sim
	signoff run signoff/wcb_eco.toml --only lock,design,bench -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/ci/eco

# Sign-off of the level: rebuild it to GDS, run every check of the sign-off
# command in both modes, build the hand-off from the same layout, then the
# project's own checks of the final layout. The ECO of release 1.1 is then
# made on the frozen layout, timed on the frozen sign-off's parasitics,
# signed off by its own configuration, handed off and checked the same way.
# SIGNOFF_FLAGS=--release applies the release bars to both.
# Every step runs even when one before it fails.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := handoff-frozen scan-sim reset-sim clock-table-final route-check final-figures handoff-check-frozen margins layout-picture
ECO_OWN     := eco-cone eco-equiv eco-scan-sim eco-reset-sim eco-clock-table eco-route-check eco-final-figures eco-handoff eco-handoff-check \
  eco-margins eco-layout-picture

signoff: route bench
	@status=0; \
	signoff run signoff/wcb.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/wcb || status=1; \
	for target in $(SIGNOFF_OWN); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	echo "signoff: make eco eco-bench"; \
	$(MAKE) --no-print-directory eco eco-bench || { echo "signoff: eco FAILED"; status=1; }; \
	signoff run signoff/wcb_eco.toml $(SIGNOFF_FLAGS) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/wcb_eco || status=1; \
	for target in $(ECO_OWN); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every step passed"

# The hand-off of the current release, 1.1, is that of the ECO in
# build/eco/handoff. Release 1.0's frozen layout has targets of its own and
# hands off into build/handoff.
.PHONY: handoff handoff-check handoff-frozen handoff-check-frozen

handoff: eco-handoff

handoff-check: eco-handoff-check

handoff-frozen:
	$(MAKE) --no-print-directory layout-handoff

handoff-check-frozen:
	$(MAKE) --no-print-directory layout-handoff-check

# Sign-off of the ECO on the frozen layout
eco-signoff: eco
	signoff run signoff/wcb_eco.toml $(SIGNOFF_FLAGS) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/wcb_eco

# Every cell that the ECO adds, removes, resizes or rewires, held to the
# registers that the change adds or alters (eco/cone.txt)
ECO_CONE = $(shell grep -v -e '^\#' -e '^$$' eco/cone.txt)

eco-cone: eco
	@$(PYTHON) scripts/eco_cone.py $(PNR_DIR)/final.v $(BUILD)/eco/final.v --registers $(ECO_CONE)

# Show that the check refuses the ECO with the interrupt left out of the cone
eco-cone-negative: eco
	@if $(PYTHON) scripts/eco_cone.py $(PNR_DIR)/final.v $(BUILD)/eco/final.v \
	  --registers $(filter-out u_regs.cfg_irq*,$(ECO_CONE)); then \
	  echo "eco-cone-negative: FAIL (the interrupt's gates passed)"; exit 1; fi
	@echo "eco-cone-negative: PASS (the gates that reach the interrupt were refused)"

# Draw the routed layout with the clock trunk, the regional gates and the units
layout-picture: $(PNR_DIR)/final.stamp
	@$(PYTHON) scripts/layout_picture.py $(PNR_DIR)/final.def $(PNR_DIR)/final_routed.png \
	  --lef-dir $(PNR_PLATFORM)/lef

# SLVT share and snoop hit latency against their targets
final-figures: route bench
	@$(PYTHON) scripts/final_figures.py --netlist $(PNR_DIR)/final.v --snoop-log $(SIM_DIR)/test=snoop.log

final-figures-negative: route bench
	@if $(PYTHON) scripts/final_figures.py --netlist $(PNR_DIR)/final.v --snoop-log $(SIM_DIR)/test=snoop.log \
	  --slvt-max 0 --latency-max 1; then echo "final-figures-negative: FAIL (both misses passed)"; exit 1; fi
	@echo "final-figures-negative: PASS (the tightened targets failed)"

clean:
	rm -rf $(BUILD)/*
