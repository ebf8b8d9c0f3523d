# Corncockle-WCB build

BUILD   ?= build
THREADS ?= 4

# The sign-off configuration of the 900 MHz design
SIGNOFF_NAME ?= wcb_128

# The 900 MHz design as the main sources build it, in release 2.0's
# outline, SRAM places and pins, which its pin placement no longer gives
# with the mended netlist
LAYOUT_NAME ?= the layout of the 900 MHz design in release 2.0's outline
FIXED_FLOORPLAN ?= flow/fixed_floorplan_2.0.tcl

.PHONY: all ci ci-signoff ci-signoff-2.0 ci-equiv ci-early ci-layout ci-eco signoff layout-picture final-figures final-figures-negative clean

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
include tests/restart_bench.mk

# The layout starts from the synthesized netlist
$(PNR_DIR)/1_floorplan.stamp: $(SYNTH_NET)

# Continuous integration, as the README names it
ci:
	python3 scripts/ci.py

ci-signoff:
	signoff run signoff/$(SIGNOFF_NAME).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/signoff

# Release 2.0 in CI: its RTL's mutants and coverage run in the grade's
# step at 950 MHz, and its DEF is compared with the release's
ci-signoff-2.0:
	signoff run signoff/wcb_128.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/signoff-2.0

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
# the synthesized one, and the age bound, refill and restart tests of its RTL
ci-layout: route
	$(MAKE) --no-print-directory clock-table
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory reset-sim
	$(MAKE) --no-print-directory route-check
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PNR_DIR)/final.v LAYOUT_EQUIV=$(BUILD)/equiv-final
	$(MAKE) --no-print-directory final-figures
	$(MAKE) --no-print-directory bench-age
	$(MAKE) --no-print-directory bench-refill
	$(MAKE) --no-print-directory bench-restart

# The ECO of release 1.1 on release 1.0's layout, rebuilt from the release
# tree: its stage, the equivalence of its netlist in the two steps of
# ci-equiv, its scan chains, and the sign-off's lock, design and bench checks
# on the patched sources
ci-eco: r1-eco
	$(R1_MAKE) eco-equiv eco-scan-sim
	signoff run signoff/wcb_eco.toml --only lock,design,bench -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/ci/eco

# Sign-off of the 900 MHz design: rebuild it to GDS, run every check of the
# sign-off command in both modes, build the hand-off from the same layout,
# then the project's own checks of the final layout, and the ECO stage on the
# routed database with the empty change of eco/. SIGNOFF_FLAGS=--release
# applies the release bars. Every step runs even when one before it fails.
# make signoff-1x rebuilds and signs off releases 1.0 and 1.1.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := layout-handoff scan-sim reset-sim clock-table-final route-check final-figures layout-handoff-check margins layout-picture \
  bench-age bench-refill bench-restart eco eco-unchanged

# make signoff-design signs off the design that the make variables name:
# the 900 MHz design by default, a grade under $(G950_MAKE) or $(SPARE_MAKE)
signoff-design: route bench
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

# The 900 MHz design's hand-off and its read-back; make handoff and
# handoff-check build the spare-cell grade's
.PHONY: signoff-design handoff-2.0 handoff-check-2.0 eco-unchanged

handoff-2.0:
	$(MAKE) --no-print-directory layout-handoff

handoff-check-2.0:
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
R1_DEF_SHA256     := $(shell sed -n 's/^layout //p' runs/releases.sha256)
R1_ECO_DEF_SHA256 := $(shell sed -n 's/^eco //p' runs/releases.sha256)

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

# The 950 MHz grade, release 2.1's configuration
# The grade builds the main RTL with its own functional constraints, design
# description and sign-off configuration, with release 2.0's outline, macros
# and pins from flow/fixed_floorplan_2.0.tcl, into a build folder of its own.
# $(G950_MAKE) runs a
# target of these make files there, and make g950-TARGET does the same from
# the command line (make g950-place, make g950-bench-age).
G950_DIR  := $(BUILD)/g950
G950_VARS := BUILD=$(G950_DIR) SIGNOFF_NAME=wcb_950 SYNTH_FUNC_SDC=constraints/func_950.sdc PNR_SDC=constraints/func_950.sdc \
  BENCH_DESIGN=designs/wcb_950.json PERIOD_NS=1.0526 FIXED_FLOORPLAN=flow/fixed_floorplan_2.0.tcl \
  LAYOUT_NAME='the layout of the 950 MHz grade in the outline of release 2.0'
G950_MAKE := $(MAKE) --no-print-directory $(G950_VARS)

.PHONY: signoff-2.1 signoff-2.0 handoff-2.1 handoff-check-2.1 grade-inputs-check grade-inputs-check-negative \
  r2-def-check r2-def-check-negative fixed-floorplan fixed-floorplan-check fixed-floorplan-check-negative \
  outline-check outline-check-negative

g950-%:
	$(G950_MAKE) $*

# Sign-off of the 950 MHz grade (make signoff-2.1): every check of the
# sign-off command in both modes and the project's own checks on the grade's
# layout, as make signoff-design runs them for the 900 MHz design, then the
# grade's inputs against the 900 MHz design's, and its hand-off abstract and
# SRAM placement against release 2.0's, which rebuilds release 2.0 from its
# commit and compares its DEF with the release's. Every step runs even when
# one before it fails.
signoff-2.1:
	@status=0; \
	$(G950_MAKE) signoff-design || status=1; \
	for target in grade-inputs-check outline-check; do \
	  echo "signoff-2.1: make $$target"; \
	  $(MAKE) --no-print-directory $$target OUTLINE_LEF=$(G950_DIR)/handoff/wcb.lef || { echo "signoff-2.1: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff-2.1: the 950 MHz grade FAIL"; exit 1; fi; \
	echo "signoff-2.1: every step of the 950 MHz grade passed"

# Sign-off of the 900 MHz design from the main sources, with its hand-off
# abstract and SRAM placement against release 2.0's
signoff-2.0:
	@status=0; \
	$(MAKE) --no-print-directory signoff-design || status=1; \
	echo "signoff-2.0: make r2-outline-check"; \
	$(MAKE) --no-print-directory r2-outline-check || { echo "signoff-2.0: r2-outline-check FAILED"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "signoff-2.0: FAIL"; exit 1; fi; \
	echo "signoff-2.0: every step passed"

# The grade's hand-off and its read-back; make handoff-2.0 and
# handoff-check-2.0 give the 900 MHz design's, make handoff and
# handoff-check the spare-cell grade's
handoff-2.1:
	$(G950_MAKE) layout-handoff

handoff-check-2.1:
	$(G950_MAKE) layout-handoff-check

# The grade's design description and shared sign-off settings, written from
# the 900 MHz design's by scripts/grade_inputs.py, against what it writes
grade-inputs-check:
	@$(PYTHON) scripts/grade_inputs.py --check

grade-inputs-check-negative:
	@rm -rf $(BUILD)/grade-negative; mkdir -p $(BUILD)/grade-negative/designs $(BUILD)/grade-negative/signoff
	@cp design.json $(BUILD)/grade-negative/
	@cp signoff/wcb.common.toml signoff/wcb_950.common.toml $(BUILD)/grade-negative/signoff/
	@sed 's/"period_ns": 1.0526/"period_ns": 1.111/' designs/wcb_950.json > $(BUILD)/grade-negative/designs/wcb_950.json
	@if cmp -s designs/wcb_950.json $(BUILD)/grade-negative/designs/wcb_950.json; then \
	  echo "grade-inputs-check-negative: FAIL (the period was not changed)"; exit 1; fi
	@if (cd $(BUILD)/grade-negative && $(PYTHON) $(CURDIR)/scripts/grade_inputs.py --check); then \
	  echo "grade-inputs-check-negative: FAIL (a grade at 900 MHz passed)"; exit 1; fi
	@echo "grade-inputs-check-negative: PASS (the description at the wrong period was refused)"

# Releases 2.0, 2.1 and 2.2, rebuilt from release 2.2's commit
# Release 2.2's commit builds all three: release 2.0 in its build folder,
# 2.1 in its g950 folder and 2.2 in its spare folder. It is checked out under
# $(R22_DIR)/tree as a clone that shares this repository's objects and built
# there by its own make files into $(R22_OUT). The main sources hold the
# mended fence loss flag, so their layouts are no longer the releases'.
R22_COMMIT := 25bda0bf778dc533c6968c6178b38416ec835ad1
R22_DIR    := $(BUILD)/r22
R22_TREE   := $(R22_DIR)/tree
R22_OUT    := $(R22_DIR)/out
R22_OUT_REAL = $(shell mkdir -p $(R22_OUT) && readlink -f $(R22_OUT))
R22_MAKE = $(MAKE) --no-print-directory -C $(R22_TREE) BUILD=$(R22_OUT_REAL) THREADS=$(THREADS)

# SHA-256 of the final DEFs of releases 2.0, 2.1 and 2.2
R2_DEF_SHA256  := $(shell sed -n 's/^release-2.0 //p' runs/releases.sha256)
R21_DEF_SHA256 := $(shell sed -n 's/^release-2.1 //p' runs/releases.sha256)
R22_DEF_SHA256 := $(shell sed -n 's/^release-2.2 //p' runs/releases.sha256)

.PHONY: r22-tree r2-layout r21-layout r22-layout r2-def-check r21-def-check r22-def-check \
  r2-def-check-negative r21-def-check-negative r22-def-check-negative r2-outline-check r2-outline-check-negative

r22-tree: $(R22_DIR)/tree.stamp

$(R22_DIR)/tree.stamp: pnr-force
	@if ! git cat-file -e $(R22_COMMIT)^{commit} 2>/dev/null; then \
	  echo "r22: commit $(R22_COMMIT) is not in this clone's history"; exit 1; fi
	@if [ -f $@ ] && [ "$$(cat $@)" = "$(R22_COMMIT)" ] && [ -f $(R22_TREE)/Makefile ]; then \
	  echo "r22: tree of $(R22_COMMIT) is up to date"; exit 0; fi; \
	rm -rf $@ $(R22_TREE); mkdir -p $(R22_TREE); \
	echo "r22: checking out $(R22_COMMIT) into $(R22_TREE)"; \
	git clone -q --shared --no-checkout . $(R22_TREE) && git -C $(R22_TREE) checkout -q --detach $(R22_COMMIT) || exit 1; \
	echo $(R22_COMMIT) > $@

# Each release's layout to GDS with its abstract
r2-layout: r22-tree
	@$(R22_MAKE) route abstract-lef

r21-layout: r22-tree
	@$(R22_MAKE) g950-route g950-abstract-lef

r22-layout: r22-tree
	@$(R22_MAKE) spare-route

r2-def-check: r2-layout
	@python3 scripts/same_file.py --sha256 $(R2_DEF_SHA256) $(R22_OUT)/pnr/final.def --what "2.0's final DEF"

r21-def-check: r21-layout
	@python3 scripts/same_file.py --sha256 $(R21_DEF_SHA256) $(R22_OUT)/g950/pnr/final.def --what "2.1's final DEF"

r22-def-check: r22-layout
	@python3 scripts/same_file.py --sha256 $(R22_DEF_SHA256) $(R22_OUT)/spare/pnr/final.def --what "2.2's final DEF"

# Show that each comparison fails on a DEF with one byte changed:
# $(call def_negative,TARGET,DEF,SHA256)
define def_negative
@mkdir -p $(R22_DIR)/negative
@sed '0,/^DESIGN /s/^DESIGN .*/DESIGN wcb_changed ;/' $(2) > $(R22_DIR)/negative/$(1).def
@if python3 scripts/same_file.py --sha256 $(3) $(R22_DIR)/negative/$(1).def --what "a changed DEF"; then \
  echo "$(1): FAIL (a changed DEF passed)"; exit 1; fi
@echo "$(1): PASS (the changed DEF was refused)"
endef

r2-def-check-negative: r2-layout
	$(call def_negative,r2-def-check-negative,$(R22_OUT)/pnr/final.def,$(R2_DEF_SHA256))

r21-def-check-negative: r21-layout
	$(call def_negative,r21-def-check-negative,$(R22_OUT)/g950/pnr/final.def,$(R21_DEF_SHA256))

r22-def-check-negative: r22-layout
	$(call def_negative,r22-def-check-negative,$(R22_OUT)/spare/pnr/final.def,$(R22_DEF_SHA256))

# The grade's fixed floorplan, read from release 2.0's final DEF: make
# fixed-floorplan writes it, make fixed-floorplan-check holds the committed
# table to the DEF
FIXED_FLOORPLAN_TABLE := flow/fixed_floorplan_2.0.tcl
FIXED_FLOORPLAN_LABEL := the layout of release 2.0
R2_DEF := $(R22_OUT)/pnr/final.def
R2_LEF := $(R22_OUT)/pnr/abstract/wcb.lef

fixed-floorplan: r2-def-check
	$(PYTHON) scripts/fixed_floorplan.py $(R2_DEF) --label "$(FIXED_FLOORPLAN_LABEL)" --output $(FIXED_FLOORPLAN_TABLE)

fixed-floorplan-check: r2-def-check
	@$(PYTHON) scripts/fixed_floorplan.py $(R2_DEF) --label "$(FIXED_FLOORPLAN_LABEL)" --check $(FIXED_FLOORPLAN_TABLE)

fixed-floorplan-check-negative: r2-def-check
	@mkdir -p $(R22_DIR)/negative
	@perl -pe 's/^(  \{\{host_wr_valid\} \S+ )(\S+)/$${1} . ($$2 + 2.16)/e' $(FIXED_FLOORPLAN_TABLE) > $(R22_DIR)/negative/fixed_floorplan.tcl
	@if cmp -s $(FIXED_FLOORPLAN_TABLE) $(R22_DIR)/negative/fixed_floorplan.tcl; then \
	  echo "fixed-floorplan-check-negative: FAIL (host_wr_valid was not moved)"; exit 1; fi
	@if $(PYTHON) scripts/fixed_floorplan.py $(R2_DEF) --label "$(FIXED_FLOORPLAN_LABEL)" \
	  --check $(R22_DIR)/negative/fixed_floorplan.tcl; then \
	  echo "fixed-floorplan-check-negative: FAIL (a table with a moved pin passed)"; exit 1; fi
	@echo "fixed-floorplan-check-negative: PASS (the table with a moved pin was refused)"

# The 950 MHz grade's abstract (its hand-off LEF in make signoff-2.1, else
# the same abstract written alone) and its SRAM placement against release
# 2.0's, after release 2.0's DEF and the fixed floorplan table are held to
# the release
OUTLINE_LEF ?= $(G950_DIR)/pnr/abstract/wcb.lef
OUTLINE_COMPARE = $(PYTHON) scripts/compare_outline.py --ref-lef $(R2_LEF) --def $(G950_DIR)/pnr/final.def \
  --ref-def $(R2_DEF)

outline-check: fixed-floorplan-check
	@$(G950_MAKE) route $(if $(filter $(G950_DIR)/pnr/abstract/%,$(OUTLINE_LEF)),abstract-lef)
	@echo "outline-check: $(OUTLINE_LEF) against release 2.0's abstract"
	@$(OUTLINE_COMPARE) --lef $(OUTLINE_LEF)

# The 900 MHz design's abstract (its hand-off LEF in make signoff-2.0) and
# its SRAM placement against release 2.0's
R2_OUTLINE_LEF ?= $(BUILD)/handoff/wcb.lef
R2_OUTLINE_COMPARE = $(PYTHON) scripts/compare_outline.py --ref-lef $(R2_LEF) --def $(PNR_DIR)/final.def --ref-def $(R2_DEF)

r2-outline-check: r2-def-check
	@$(MAKE) --no-print-directory route $(if $(filter $(PNR_DIR)/abstract/%,$(R2_OUTLINE_LEF)),abstract-lef)
	@echo "r2-outline-check: $(R2_OUTLINE_LEF) against release 2.0's abstract"
	@$(R2_OUTLINE_COMPARE) --lef $(R2_OUTLINE_LEF)

r2-outline-check-negative: r2-def-check abstract-lef
	@mkdir -p $(PNR_DIR)/negative
	@perl -0pe 's/(PIN host_wr_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/$${1} . sprintf("%.3f %s %.3f %s", $$2 + 0.144, $$3, $$4 + 0.144, $$5)/se' \
	  $(PNR_DIR)/abstract/wcb.lef > $(PNR_DIR)/negative/wcb.lef
	@if cmp -s $(PNR_DIR)/abstract/wcb.lef $(PNR_DIR)/negative/wcb.lef; then \
	  echo "r2-outline-check-negative: FAIL (host_wr_valid was not moved)"; exit 1; fi
	@if $(R2_OUTLINE_COMPARE) --lef $(PNR_DIR)/negative/wcb.lef; then \
	  echo "r2-outline-check-negative: FAIL (the moved pin passed)"; exit 1; fi
	@echo "r2-outline-check-negative: PASS (the moved pin was refused)"

# Show that the comparison refuses an abstract with host_wr_valid moved by
# one M4 track
outline-check-negative: r2-layout
	@$(G950_MAKE) route abstract-lef
	@mkdir -p $(G950_DIR)/negative
	@perl -0pe 's/(PIN host_wr_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/$${1} . sprintf("%.3f %s %.3f %s", $$2 + 0.144, $$3, $$4 + 0.144, $$5)/se' \
	  $(G950_DIR)/pnr/abstract/wcb.lef > $(G950_DIR)/negative/wcb.lef
	@if cmp -s $(G950_DIR)/pnr/abstract/wcb.lef $(G950_DIR)/negative/wcb.lef; then \
	  echo "outline-check-negative: FAIL (host_wr_valid was not moved)"; exit 1; fi
	@if $(OUTLINE_COMPARE) --lef $(G950_DIR)/negative/wcb.lef; then \
	  echo "outline-check-negative: FAIL (the moved pin passed)"; exit 1; fi
	@echo "outline-check-negative: PASS (the moved pin was refused)"

# The 950 MHz grade with spare cells, release 2.2's configuration
# The grade's RTL, constraints, design description and fixed floorplan,
# with islands of spare cells added after legal placement, into a build
# folder of its own. $(SPARE_MAKE) runs a target of these make files there,
# and make spare-TARGET does the same from the command line.
SPARE_DIR  := $(BUILD)/spare
SPARE_VARS := BUILD=$(SPARE_DIR) SIGNOFF_NAME=wcb_spare SYNTH_FUNC_SDC=constraints/func_950.sdc PNR_SDC=constraints/func_950.sdc \
  BENCH_DESIGN=designs/wcb_950.json PERIOD_NS=1.0526 FIXED_FLOORPLAN=flow/fixed_floorplan_2.0.tcl \
  FLOW_GRADE_SETTINGS=flow/spare_settings.tcl FLOW_GRADE_SCRIPTS=flow/spare_islands.tcl LAYOUT_SPARES=spare_ \
  LAYOUT_NAME='the layout of the 950 MHz grade with spare cells in the outline of release 2.0'
SPARE_MAKE := $(MAKE) --no-print-directory $(SPARE_VARS)

spare-%:
	$(SPARE_MAKE) $*

# The metal-only trial on the spare-cell grade's routed layout, in build/metal
include tools/metal.mk

# Spare check
# The islands on the placed or the final DEF, with the proof of the layout
# netlist that took their cells out. The proof of a netlist is run again
# when the netlist is newer than it.
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef-dir $(PNR_PLATFORM)/lef

.PHONY: spare-check spare-check-final spare-check-negative spare-outline-check spare-outline-check-negative \
  pnr-check-scan-negative signoff handoff handoff-check

spare-check: place
	@if [ ! -f $(PNR_DIR)/equiv-layout/proof.txt ] || [ $(PNR_DIR)/4_place.v -nt $(PNR_DIR)/equiv-layout/proof.txt ]; then \
	  $(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PNR_DIR)/4_place.v LAYOUT_EQUIV=$(PNR_DIR)/equiv-layout; fi
	@$(SPARE_CHECK) --def $(PNR_DIR)/4_place.def --proof $(PNR_DIR)/equiv-layout

spare-check-final: route
	@if [ ! -f $(BUILD)/equiv-final/proof.txt ] || [ $(PNR_DIR)/final.v -nt $(BUILD)/equiv-final/proof.txt ]; then \
	  $(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PNR_DIR)/final.v LAYOUT_EQUIV=$(BUILD)/equiv-final; fi
	@$(SPARE_CHECK) --def $(PNR_DIR)/final.def --proof $(BUILD)/equiv-final

# Show that the spare check refuses a placement without the tag channel's
# islands, on coverage alone
spare-check-negative: place
	@mkdir -p $(PNR_DIR)/negative
	@$(SPARE_CHECK) --def $(PNR_DIR)/4_place.def --remove-island-at-tag-channel $(PNR_DIR)/negative/4_place.def
	@$(SPARE_CHECK) --def $(PNR_DIR)/negative/4_place.def > $(PNR_DIR)/negative/check_spares.log; status=$$?; \
	  cat $(PNR_DIR)/negative/check_spares.log; \
	  if [ $$status -eq 0 ]; then echo "spare-check-negative: FAIL (the DEF without the island passed)"; exit 1; fi; \
	  if ! grep -qx 'check_spares: FAIL on 1 checks: coverage' $(PNR_DIR)/negative/check_spares.log; then \
	    echo "spare-check-negative: FAIL (the check did not fail on coverage alone)"; exit 1; fi
	@echo "spare-check-negative: PASS (coverage refused the DEF without the tag channel's islands)"

# Show that the scan check refuses a placement with one flop left without
# scan
pnr-check-scan-negative: place
	@mkdir -p $(PNR_DIR)/negative
	@perl -0pe 's/(- (?!spare_)\S+ )SDFHx1_ASAP7_75t_([LR]) /$${1}DFFHQNx1_ASAP7_75t_$$2 /' \
	  $(PNR_DIR)/4_place.def > $(PNR_DIR)/negative/4_place_scan.def
	@if cmp -s $(PNR_DIR)/4_place.def $(PNR_DIR)/negative/4_place_scan.def; then \
	  echo "pnr-check-scan-negative: FAIL (no flop was changed)"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/negative/4_place_scan.def --settings $(PNR_SETTINGS) --pdn flow/pdn.tcl \
	  --lef-dir $(PNR_PLATFORM)/lef; then \
	  echo "pnr-check-scan-negative: FAIL (a flop without scan passed)"; exit 1; fi
	@echo "pnr-check-scan-negative: PASS (the flop without scan was refused)"

# The spare-cell layout's abstract and SRAM placement against release 2.1's,
# which are release 2.0's, after 2.1 is rebuilt from its commit with the
# release's DEF. The hand-off LEF must equal 2.1's abstract byte for byte.
R21_LEF := $(R22_OUT)/g950/pnr/abstract/wcb.lef
SPARE_OUTLINE_LEF ?= $(SPARE_DIR)/handoff/wcb.lef
SPARE_OUTLINE_COMPARE = $(PYTHON) scripts/compare_outline.py --ref-lef $(R21_LEF) \
  --def $(SPARE_DIR)/pnr/final.def --ref-def $(R22_OUT)/g950/pnr/final.def

spare-outline-check: r21-def-check
	@$(SPARE_MAKE) route $(if $(filter $(SPARE_DIR)/pnr/abstract/%,$(SPARE_OUTLINE_LEF)),abstract-lef)
	@echo "spare-outline-check: $(SPARE_OUTLINE_LEF) against release 2.1's abstract"
	@$(SPARE_OUTLINE_COMPARE) --lef $(SPARE_OUTLINE_LEF)
	@if cmp -s $(SPARE_OUTLINE_LEF) $(R21_LEF); then \
	  echo "spare-outline-check: the LEF is release 2.1's byte for byte"; \
	else echo "spare-outline-check: FAIL (the LEF differs from release 2.1's)"; exit 1; fi

# Show that the comparison refuses an abstract with host_wr_valid moved by
# one M4 track
spare-outline-check-negative: r21-layout
	@$(SPARE_MAKE) route abstract-lef
	@mkdir -p $(SPARE_DIR)/negative
	@perl -0pe 's/(PIN host_wr_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/$${1} . sprintf("%.3f %s %.3f %s", $$2 + 0.144, $$3, $$4 + 0.144, $$5)/se' \
	  $(SPARE_DIR)/pnr/abstract/wcb.lef > $(SPARE_DIR)/negative/wcb.lef
	@if cmp -s $(SPARE_DIR)/pnr/abstract/wcb.lef $(SPARE_DIR)/negative/wcb.lef; then \
	  echo "spare-outline-check-negative: FAIL (host_wr_valid was not moved)"; exit 1; fi
	@if $(SPARE_OUTLINE_COMPARE) --lef $(SPARE_DIR)/negative/wcb.lef; then \
	  echo "spare-outline-check-negative: FAIL (the moved pin passed)"; exit 1; fi
	@echo "spare-outline-check-negative: PASS (the moved pin was refused)"

# Sign-off of the 950 MHz grade with spare cells: every check of the sign-off
# command in both modes and the project's own checks on its layout, then the
# spare check on the final DEF, the grade's inputs, and the abstract and SRAM
# placement against release 2.1's, which rebuilds release 2.1 from its commit
# and compares its DEF with the release's. Every step runs even when one before it fails.
signoff:
	@status=0; \
	$(SPARE_MAKE) signoff-design || status=1; \
	echo "signoff: make spare-check-final"; \
	$(SPARE_MAKE) spare-check-final || { echo "signoff: spare-check-final FAILED"; status=1; }; \
	for target in grade-inputs-check spare-outline-check; do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every step of the spare-cell grade passed"

# The spare-cell grade's hand-off and its read-back
handoff:
	$(SPARE_MAKE) layout-handoff

handoff-check:
	$(SPARE_MAKE) layout-handoff-check
