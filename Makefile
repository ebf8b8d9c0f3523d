# Corncockle-WCB build

BUILD   ?= build
THREADS ?= 4

# The sign-off configuration of the main sources, release 2.0
SIGNOFF_NAME ?= wcb_128

.PHONY: all ci ci-signoff ci-equiv ci-early ci-layout ci-eco signoff layout-picture final-figures final-figures-negative clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/margins.mk
include tools/handoff.mk
include tools/eco.mk
include model/model.mk
include tools/netlist_sim.mk
include tests/age_bench.mk
include tests/refill_bench.mk

# The layout starts from the synthesized netlist
$(PNR_DIR)/1_floorplan.stamp: $(SYNTH_NET)

# Continuous integration, as the README names it
ci:
	python3 scripts/ci.py

ci-signoff:
	signoff run signoff/$(SIGNOFF_NAME).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/signoff

# The placed netlist against the RTL: the synthesized netlist is proved
# equal to the RTL, and the placed one to the synthesized one register by
# register.
ci-equiv: place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PNR_DIR)/4_place.v

ci-early: place
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PNR_DIR)/4_place.def --out $(BUILD)/ci/early

# The routed layout against the clock targets, with its scan chains shifted,
# its control outputs known after reset, the routed netlist proved equal to
# the synthesized one, and the age bound and refill tests of its RTL
ci-layout: route
	$(MAKE) --no-print-directory clock-table
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory reset-sim
	$(MAKE) --no-print-directory route-check
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PNR_DIR)/final.v LAYOUT_EQUIV=$(BUILD)/equiv-final
	$(MAKE) --no-print-directory final-figures
	$(MAKE) --no-print-directory bench-age
	$(MAKE) --no-print-directory bench-refill

# The ECO of release 1.1 on release 1.0's layout, rebuilt from the release
# tree: its stage, the equivalence of its netlist in the two steps of
# ci-equiv, its scan chains, and the sign-off's lock, design and bench checks
# on the patched sources
ci-eco: r1-eco
	$(R1_MAKE) eco-equiv eco-scan-sim
	signoff run signoff/wcb_eco.toml --only lock,design,bench -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/ci/eco

# Sign-off of release 2.0: rebuild it to GDS, run every check of the
# sign-off command in both modes, build the hand-off from the same layout,
# then the project's own checks of the final layout, and the ECO stage on the
# routed database with the empty change of eco/. SIGNOFF_FLAGS=--release
# applies the release bars. Every step runs even when one before it fails.
# make signoff-1x rebuilds and signs off releases 1.0 and 1.1.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := handoff scan-sim reset-sim clock-table-final route-check final-figures handoff-check margins layout-picture \
  bench-age bench-refill eco eco-unchanged

signoff: route bench
	@status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_NAME) || status=1; \
	run="$(LAYOUT_RUN)"; \
	[ -n "$$run" ] || run="make signoff on final.def $$(sha256sum $(PNR_DIR)/final.def | cut -c1-12)"; \
	for target in $(SIGNOFF_OWN); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target LAYOUT_RUN="$$run" || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every step passed"

# The hand-off of release 2.0 and its read-back
.PHONY: handoff handoff-check eco-unchanged

LAYOUT_NAME = the layout of release 2.0

handoff:
	$(MAKE) --no-print-directory layout-handoff

handoff-check:
	$(MAKE) --no-print-directory layout-handoff-check

# The ECO stage with the empty change of eco/ keeps the routed database: its
# DEF is the final one with a first line added, which names the start, the
# patch and the edits
eco-unchanged: eco
	@rm -f $(ECO_DIR)/*.def.part; \
	tail -n +2 $(ECO_DIR)/final.def > $(ECO_DIR)/eco_body.def.part; \
	if cmp -s $(PNR_DIR)/final.def $(ECO_DIR)/eco_body.def.part; then rm -f $(ECO_DIR)/*.def.part; \
	  echo "eco-unchanged: PASS (the ECO's DEF is the final DEF but its first line)"; \
	else echo "eco-unchanged: FAIL (the empty ECO changed the layout)"; exit 1; fi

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

# Releases 1.0 and 1.1, rebuilt from the repository's history
# Release 1.1's commit holds the whole input set of release 1.0 (RTL, model,
# bench, design description, macros, constraints, layout and synthesis
# scripts equal to those of a6a3520; only the hand-off view script and the
# ECO's files were added for 1.1) and the ECO of 1.1. That commit is checked
# out under $(R1_DIR)/tree, as a clone that shares this repository's objects
# so that its hand-off manifest names the commit, and is built there by its
# own make files into $(R1_DIR)/out, so that its ECO patches 1.0's sources. The sign-off runs
# from this root: signoff/wcb.toml reads 1.0's own design description, bench
# and layout from the tree, and signoff/wcb_eco.toml the ECO's.
R1_COMMIT := 28e8174fe71b500f6746cbefa86132676c2d3875
R1_DIR    := $(BUILD)/r1
R1_TREE   := $(R1_DIR)/tree
R1_OUT    := $(R1_DIR)/out
# The tree's build folder by its real path, since some steps refuse a path
# through a symbolic link
R1_OUT_REAL = $(shell mkdir -p $(R1_OUT) && readlink -f $(R1_OUT))
R1_MAKE = $(MAKE) --no-print-directory -C $(R1_TREE) BUILD=$(R1_OUT_REAL) THREADS=$(THREADS)

# SHA-256 of the final DEF of release 1.0 (runs pnr-9 to pnr-13) and of the
# ECO of release 1.1 (eco-2), as rebuilt from the release commit's own clone
R1_DEF_SHA256     := $(shell sed -n 's/^layout //p' runs/r1.sha256)
R1_ECO_DEF_SHA256 := $(shell sed -n 's/^eco //p' runs/r1.sha256)

SIGNOFF_1X_OWN := handoff-frozen scan-sim reset-sim clock-table-final route-check final-figures handoff-check-frozen margins layout-picture
ECO_1X_OWN     := eco-cone eco-equiv eco-scan-sim eco-reset-sim eco-clock-table eco-route-check eco-final-figures eco-handoff eco-handoff-check \
  eco-margins eco-layout-picture

.PHONY: r1-tree r1-layout r1-eco r1-def-check r1-layout-check r1-eco-check r1-def-check-negative signoff-1x handoff-1x

r1-tree: $(R1_DIR)/tree.stamp

$(R1_DIR)/tree.stamp: pnr-force
	@if ! git cat-file -e $(R1_COMMIT)^{commit} 2>/dev/null; then \
	  echo "r1: commit $(R1_COMMIT) is not in this clone's history"; exit 1; fi
	@if [ -f $@ ] && [ "$$(cat $@)" = "$(R1_COMMIT)" ] && [ -f $(R1_TREE)/Makefile ]; then \
	  echo "r1: tree of $(R1_COMMIT) is up to date"; exit 0; fi; \
	rm -rf $@ $(R1_TREE); mkdir -p $(R1_TREE); \
	echo "r1: checking out $(R1_COMMIT) into $(R1_TREE)"; \
	git clone -q --shared --no-checkout . $(R1_TREE) && git -C $(R1_TREE) checkout -q --detach $(R1_COMMIT) || exit 1; \
	ln -s ../.. $(R1_TREE)/build; \
	echo $(R1_COMMIT) > $@

# The tree's build link leads back to this root's build folder, because the
# tree's ECO stage opens the DEF that the sign-off report names, by the path
# that the sign-off recorded from this root (build/r1/out/pnr/final.def). Its
# own steps always get BUILD=$(R1_OUT_REAL).

# The design description of 1.0 with its paths taken from this root
$(R1_DIR)/design.json: $(R1_DIR)/tree.stamp
	sed -E 's#"(rtl|model|tb|macros|doc|constraints|flow)/#"$(R1_TREE)/\1/#' $(R1_TREE)/design.json > $@

# 1.0's layout to GDS and its bench, and the ECO of 1.1 with its bench
r1-layout: $(R1_DIR)/design.json
	$(R1_MAKE) route bench

r1-eco: r1-layout
	$(R1_MAKE) eco eco-bench
	sed -E -e 's#$(R1_OUT_REAL)/#$(R1_OUT)/#g' -e 's#"(doc|constraints|flow)/#"$(R1_TREE)/\1/#' \
	  $(R1_OUT)/eco/src/design.json > $(R1_DIR)/eco-design.json

# The rebuilt DEFs against those of the releases
# The ECO's DEF is that of eco-2 only when the stage is timed on the
# sign-off's parasitics of 1.0, as in make signoff-1x.
r1-def-check: r1-layout-check r1-eco-check

r1-layout-check: r1-layout
	@python3 scripts/same_file.py --sha256 $(R1_DEF_SHA256) $(R1_OUT)/pnr/final.def --what "1.0's final DEF"

# The ECO's DEF opens with a comment that names its start database by path,
# which release 1.1's clone gave as build/eco/start.odb. The tree's build
# folder takes that place before the comparison.
r1-eco-check:
	@sed '1s#$(R1_OUT_REAL)/#build/#g' $(R1_OUT)/eco/final.def > $(R1_DIR)/eco_final.def
	@python3 scripts/same_file.py --sha256 $(R1_ECO_DEF_SHA256) $(R1_DIR)/eco_final.def --what "1.1's ECO DEF"

# Show that the comparison fails on a DEF with one byte changed
r1-def-check-negative:
	@mkdir -p $(R1_DIR)/negative
	@sed '0,/^DESIGN /s/^DESIGN .*/DESIGN wcb_changed ;/' $(R1_OUT)/pnr/final.def > $(R1_DIR)/negative/final.def
	@if python3 scripts/same_file.py --sha256 $(R1_DEF_SHA256) $(R1_DIR)/negative/final.def --what "a changed DEF"; then \
	  echo "r1-def-check-negative: FAIL (a changed DEF passed)"; exit 1; fi
	@echo "r1-def-check-negative: PASS (the changed DEF was refused)"

# Rebuild and sign off releases 1.0 and 1.1 as release 1.1's make signoff
# did, with the sign-off reports where the tree's own checks read them, and
# compare both DEFs with the releases'. Every step runs even when one before
# it fails. signoff-1.1 needs the sign-off of 1.0, whose parasitics time the
# ECO stage.
.PHONY: signoff-1.0 signoff-1.1

signoff-1x:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-1x: FAIL"; exit 1; fi; \
	echo "signoff-1x: every step passed"

signoff-1.0: r1-layout
	@status=0; \
	signoff run signoff/wcb.toml $(SIGNOFF_FLAGS) -j $(THREADS) -D build=$(BUILD) --out $(R1_OUT)/signoff/wcb || status=1; \
	for target in $(SIGNOFF_1X_OWN); do \
	  echo "signoff-1.0: make $$target"; \
	  $(R1_MAKE) $$target || { echo "signoff-1.0: $$target FAILED"; status=1; }; \
	done; \
	echo "signoff-1.0: make r1-layout-check"; \
	$(MAKE) --no-print-directory r1-layout-check || { echo "signoff-1.0: r1-layout-check FAILED"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "signoff-1.0: FAIL"; exit 1; fi; \
	echo "signoff-1.0: every step passed"

signoff-1.1: r1-eco
	@status=0; \
	signoff run signoff/wcb_eco.toml $(SIGNOFF_FLAGS) -j $(THREADS) -D build=$(BUILD) --out $(R1_OUT)/signoff/wcb_eco || status=1; \
	for target in $(ECO_1X_OWN); do \
	  echo "signoff-1.1: make $$target"; \
	  $(R1_MAKE) $$target || { echo "signoff-1.1: $$target FAILED"; status=1; }; \
	done; \
	echo "signoff-1.1: make r1-eco-check"; \
	$(MAKE) --no-print-directory r1-eco-check || { echo "signoff-1.1: r1-eco-check FAILED"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "signoff-1.1: FAIL"; exit 1; fi; \
	echo "signoff-1.1: every step passed"

# The hand-off of release 1.1 (the ECO) and its read-back
handoff-1x: r1-eco
	$(R1_MAKE) handoff handoff-check
