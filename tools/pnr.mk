# Layout stages with laypnr, from floorplan to final views

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

PNR_DIR      ?= $(BUILD)/pnr
PNR_NETLIST  ?= $(BUILD)/syn/wcb.synth.v
PNR_SDC      ?= constraints/func.sdc
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# A grade of the design names its own layout settings and its fixed
# floorplan, the outline, macros and pins of a released layout
FLOW_GRADE_SETTINGS ?=
FIXED_FLOORPLAN     ?=
# and the placement scripts that its settings name
FLOW_GRADE_SCRIPTS  ?=
PNR_SETTINGS := flow/settings.tcl $(FLOW_GRADE_SETTINGS)
PNR_THREADS  := 4
PNR_ROUTE_THREADS := 8

# Each stage runs in a fresh laypnr session on the previous stage's database.
# A stamp holds a hash of the stage's scripts, inputs and the previous stamp,
# so that a stage is redone only when the content of what it reads changes.
PNR_ENV = HOOK_DIR=$(CURDIR)/tools/hooks PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_DIR)/reports \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=constraints/shift.sdc \
  FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS) FIXED_FLOORPLAN=$(FIXED_FLOORPLAN)
PNR_RUN = $(PNR_ENV) laypnr -threads $(if $(4),$(4),$(PNR_THREADS)) -no_splash -exit

# The routed layout that the margins, the region table and the hand-off
# read: the frozen one, or the ECO's in a folder of its own
LAYOUT_DIR   ?= $(PNR_DIR)
LAYOUT_STAMP ?= $(PNR_DIR)/final.stamp
LAYOUT_ENV    = $(PNR_ENV) RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports

define pnr_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@sum=$$( { echo $(PNR_NETLIST) $(PNR_SDC) $(PNR_PLATFORM); cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ -f $(PNR_DIR)/$(1).odb ] && [ -f $(PNR_DIR)/$(1).def ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "pnr: $(1) is up to date"; \
	else \
	  rm -f $@; \
	  echo "pnr: $(1) with $(if $(4),$(4),$(PNR_THREADS)) threads, log in $(PNR_DIR)/logs/$(1).log"; \
	  /usr/bin/time -f "pnr: $(1) took %e s and %M kB" -o $(PNR_DIR)/logs/$(1).time \
	    env $(PNR_RUN) -log $(PNR_DIR)/logs/$(1).log flow/$(3).tcl > /dev/null 2>&1; \
	  status=$$?; \
	  cat $(PNR_DIR)/logs/$(1).time; \
	  grep -E '^(floorplan|scan swap|place|pdn|scan stitch|cts|route|eco|finish):|\[(ERROR|WARNING) (FLW|PSM|PDN-0259)' $(PNR_DIR)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -5 $(PNR_DIR)/logs/$(1).log; echo "pnr: $(1) FAILED"; exit 1; fi; \
	  echo $$sum > $@; \
	fi
endef

PNR_FLOORPLAN_IN := $(PNR_SETTINGS) flow/floorplan.tcl $(PNR_NETLIST) $(PNR_SDC) constraints/common.tcl $(FIXED_FLOORPLAN)
PNR_SCAN_IN      := $(PNR_SETTINGS) flow/scan_swap.tcl $(PNR_DIR)/1_floorplan.stamp
PNR_PDN_IN       := $(PNR_SETTINGS) flow/pdn.tcl $(PNR_DIR)/2_scan.stamp
PNR_PLACE_IN     := $(PNR_SETTINGS) flow/place.tcl $(FLOW_GRADE_SCRIPTS) $(PNR_SDC) constraints/common.tcl $(PNR_DIR)/3_pdn.stamp
PNR_STITCH_IN    := $(PNR_SETTINGS) flow/scan_stitch.tcl $(PNR_SDC) constraints/common.tcl $(PNR_DIR)/4_place.stamp
PNR_CTS_IN       := $(PNR_SETTINGS) flow/cts.tcl flow/clock_report.tcl $(PNR_SDC) constraints/common.tcl $(PNR_DIR)/5_stitch.stamp tools/hooks/trunk_layers.tcl
PNR_ROUTE_IN     := $(PNR_SETTINGS) flow/route.tcl flow/clock_report.tcl $(PNR_SDC) constraints/common.tcl $(PNR_DIR)/6_cts.stamp tools/hooks/global_route.tcl tools/hooks/finish_route.tcl tools/hooks/check_wiring.tcl
PNR_ECO_IN       := $(PNR_SETTINGS) flow/eco.tcl constraints/shift.sdc constraints/common.tcl $(PNR_DIR)/7_route.stamp tools/hooks/finish_route.tcl tools/hooks/check_wiring.tcl
PNR_FINAL_IN     := $(PNR_SETTINGS) flow/finish.tcl scripts/merge_gds.py $(PNR_DIR)/8_eco.stamp

.PHONY: floorplan scan pdn place stitch cts route views route-check clock-table clock-table-cts clock-table-negative ci-flow pnr-picture pnr-check pnr-check-negative pnr-force

pnr-force:

$(PNR_DIR)/1_floorplan.stamp: pnr-force
	$(call pnr_stage,1_floorplan,$(PNR_FLOORPLAN_IN),floorplan)

$(PNR_DIR)/2_scan.stamp: $(PNR_DIR)/1_floorplan.stamp pnr-force
	$(call pnr_stage,2_scan,$(PNR_SCAN_IN),scan_swap)

$(PNR_DIR)/3_pdn.stamp: $(PNR_DIR)/2_scan.stamp pnr-force
	$(call pnr_stage,3_pdn,$(PNR_PDN_IN),pdn)

$(PNR_DIR)/4_place.stamp: $(PNR_DIR)/3_pdn.stamp pnr-force
	$(call pnr_stage,4_place,$(PNR_PLACE_IN),place)

floorplan: $(PNR_DIR)/1_floorplan.stamp
scan: $(PNR_DIR)/2_scan.stamp
pdn: $(PNR_DIR)/3_pdn.stamp
place: $(PNR_DIR)/4_place.stamp

$(PNR_DIR)/5_stitch.stamp: $(PNR_DIR)/4_place.stamp pnr-force
	$(call pnr_stage,5_stitch,$(PNR_STITCH_IN),scan_stitch)

$(PNR_DIR)/6_cts.stamp: $(PNR_DIR)/5_stitch.stamp pnr-force
	$(call pnr_stage,6_cts,$(PNR_CTS_IN),cts)

# Detailed routing is the one stage that runs on more threads
$(PNR_DIR)/7_route.stamp: $(PNR_DIR)/6_cts.stamp pnr-force
	$(call pnr_stage,7_route,$(PNR_ROUTE_IN),route,$(PNR_ROUTE_THREADS))

# Shift-mode hold by ECO on the routed design
$(PNR_DIR)/8_eco.stamp: $(PNR_DIR)/7_route.stamp pnr-force
	$(call pnr_stage,8_eco,$(PNR_ECO_IN),eco,$(PNR_ROUTE_THREADS))

$(PNR_DIR)/final.stamp: $(PNR_DIR)/8_eco.stamp pnr-force
	$(call pnr_stage,final,$(PNR_FINAL_IN),finish)

# Each corner's timing model and SPEF on laypnr's own extraction, in a
# session of its own. The hand-off writes its views on the sign-off's
# parasitics instead, with the abstract, netlist and constraints.
PNR_VIEWS_IN := $(PNR_SETTINGS) flow/views.tcl $(PNR_SDC) constraints/shift.sdc constraints/common.tcl $(PNR_DIR)/final.stamp

$(PNR_DIR)/views_%.stamp: $(PNR_DIR)/final.stamp pnr-force
	@sum=$$( { echo $*; cat $(PNR_VIEWS_IN); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ -f $(PNR_DIR)/views/wcb_$*.lib ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "pnr: views at $* are up to date"; \
	else \
	  rm -f $@; \
	  echo "pnr: views at $*, log in $(PNR_DIR)/logs/views_$*.log"; \
	  env VIEW_CORNER=$* $(PNR_RUN) -log $(PNR_DIR)/logs/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -5 $(PNR_DIR)/logs/views_$*.log; echo "pnr: views at $* FAILED"; exit 1; }; \
	  grep -E '^views:|\[(ERROR|WARNING) ' $(PNR_DIR)/logs/views_$*.log; \
	  echo $$sum > $@; \
	fi

views: $(PNR_DIR)/views_ss.stamp $(PNR_DIR)/views_ff.stamp

# The abstract of the final layout alone, written as the hand-off writes it,
# for the outline check of a grade against release 2.0
.PHONY: abstract-lef

abstract-lef: $(PNR_DIR)/abstract/wcb.lef

$(PNR_DIR)/abstract/wcb.lef: $(PNR_DIR)/final.stamp flow/abstract.tcl
	@mkdir -p $(PNR_DIR)/abstract
	@echo "pnr: abstract of $(PNR_DIR)/final.odb, log in $(PNR_DIR)/logs/abstract.log"
	@env $(PNR_RUN) -log $(PNR_DIR)/logs/abstract.log flow/abstract.tcl > /dev/null 2>&1 \
	  || { tail -5 $(PNR_DIR)/logs/abstract.log; rm -f $@; echo "pnr: abstract FAILED"; exit 1; }
	@grep -E '^abstract:|\[(ERROR|WARNING) ' $(PNR_DIR)/logs/abstract.log

stitch: $(PNR_DIR)/5_stitch.stamp
cts: $(PNR_DIR)/6_cts.stamp

# Route, write the final views and draw the routed layout
route: $(PNR_DIR)/final.stamp
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) DEF_FILE=$(PNR_DIR)/final.def \
	  IMAGE_FILE=$(PNR_DIR)/final.png openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/final_picture.log 2>&1 || { tail -5 $(PNR_DIR)/logs/final_picture.log; exit 1; }
	@echo "pnr: picture in $(PNR_DIR)/final.png"

# Hold the clock tree to its targets by region, after the tree and routed
clock-table-cts: cts
	@$(PYTHON) scripts/clock_table.py $(PNR_DIR)/reports/6_cts_arrivals.txt

clock-table: $(PNR_DIR)/7_route.stamp
	@$(PYTHON) scripts/clock_table.py $(PNR_DIR)/reports/7_route_arrivals.txt

# Hold the routed layout to the floorplan and scan targets
route-check: route
	@$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/final.def --settings $(PNR_SETTINGS) --pdn flow/pdn.tcl \
	  --lef-dir $(PNR_PLATFORM)/lef

# Show that the table refuses a tree with one sink 100 ps late at SS
clock-table-negative: cts
	@mkdir -p $(PNR_DIR)/negative
	@awk '!/^#/ && !done { $$5 += 100; done = 1 } { print }' $(PNR_DIR)/reports/6_cts_arrivals.txt \
	  > $(PNR_DIR)/negative/6_cts_arrivals.txt
	@if $(PYTHON) scripts/clock_table.py $(PNR_DIR)/negative/6_cts_arrivals.txt; then \
	  echo "clock-table-negative: FAIL (a late sink passed)"; exit 1; fi
	@echo "clock-table-negative: PASS (the late sink was refused)"

# Draw the placement with openroad, which reads the DEF
pnr-picture: place
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) DEF_FILE=$(PNR_DIR)/4_place.def \
	  IMAGE_FILE=$(PNR_DIR)/4_place.png openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -5 $(PNR_DIR)/logs/picture.log; exit 1; }
	@echo "pnr: picture in $(PNR_DIR)/4_place.png"

# Hold the floorplan and the placement to the plan's targets
pnr-check: place
	@$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/4_place.def --settings $(PNR_SETTINGS) --pdn flow/pdn.tcl \
	  --lef-dir $(PNR_PLATFORM)/lef

# Show that the check refuses a placement with one host pin moved to the west
# edge; a grade's pins from a fixed floorplan are FIXED, 2.0's PLACED
pnr-check-negative: place
	@mkdir -p $(PNR_DIR)/negative
	@perl -0pe 's/(- host_wr_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+ (\d+)/$${1}0 $$2/s' \
	  $(PNR_DIR)/4_place.def > $(PNR_DIR)/negative/4_place.def
	@if cmp -s $(PNR_DIR)/4_place.def $(PNR_DIR)/negative/4_place.def; then \
	  echo "pnr-check-negative: FAIL (host_wr_valid was not moved)"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/negative/4_place.def --settings $(PNR_SETTINGS) --pdn flow/pdn.tcl \
	  --lef-dir $(PNR_PLATFORM)/lef; then \
	  echo "pnr-check-negative: FAIL (a pin on the wrong edge passed)"; exit 1; fi
	@echo "pnr-check-negative: PASS (the moved pin was refused)"

ci-flow: place pnr-check pnr-picture
	@cat $(PNR_DIR)/reports/4_place_timing.rpt
	@grep 'GRT-9038' $(PNR_DIR)/logs/4_place.log | tail -1 | sed 's/.*\] /global route after placement: /'
