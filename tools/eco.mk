# ECO on the frozen routed design, with gatesyn and laypnr

ECO_DIR     ?= $(BUILD)/eco
ECO_PATCH   ?= eco/change.patch
ECO_SCRIPT  ?= eco/eco.tcl
ECO_THREADS ?= $(PNR_ROUTE_THREADS)
ECO_SOURCES := rtl model tb macros
ECO_START   := $(PNR_DIR)/final.odb

ECO_IN := $(PNR_SETTINGS) flow/eco_change.tcl $(PNR_SDC) scripts/merge_gds.py \
  tools/hooks/finish_route.tcl tools/hooks/check_wiring.tcl tools/synth.tcl rtl/files.f $(SYNTH_RTL) $(ECO_PATCH) $(ECO_SCRIPT) \
  $(PNR_DIR)/final.stamp

ECO_RUN = env HOOK_DIR=$(CURDIR)/tools/hooks PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(ECO_DIR) \
  REPORTS_DIR=$(ECO_DIR)/reports ECO_START=$(ECO_DIR)/start.odb ECO_SCRIPT=$(ECO_SCRIPT) ECO_PATCH=$(ECO_PATCH) SDC_FILE=$(PNR_SDC) \
  laypnr -threads $(ECO_THREADS) -no_splash -exit

.PHONY: eco

eco: $(ECO_DIR)/eco.stamp

# The stamp holds a hash of the patch, the edits, the stage's scripts and the
# frozen database's own stamp, as the layout stages do.
$(ECO_DIR)/eco.stamp: $(PNR_DIR)/final.stamp pnr-force
	@sum=$$( { echo $(ECO_START) $(PNR_PLATFORM); cat $(ECO_IN); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ -f $(ECO_DIR)/eco.def ] && [ -f $(ECO_DIR)/eco.gds ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "eco: up to date"; exit 0; \
	fi; \
	for file in $(ECO_PATCH) $(ECO_SCRIPT); do \
	  [ -f $$file ] || { echo "eco: $$file is missing"; exit 1; }; \
	done; \
	rm -rf $@ $(ECO_DIR)/src $(ECO_DIR)/syn $(ECO_DIR)/reports $(ECO_DIR)/logs; \
	rm -f $(ECO_DIR)/start.odb $(addprefix $(ECO_DIR)/eco.,odb def v gds); \
	mkdir -p $(ECO_DIR)/src $(ECO_DIR)/syn $(ECO_DIR)/reports $(ECO_DIR)/logs; \
	echo "eco: copying $(ECO_SOURCES) to $(ECO_DIR)/src"; \
	cp -r $(ECO_SOURCES) design.json $(ECO_DIR)/src/; \
	if grep -q '^--- ' $(ECO_PATCH); then \
	  echo "eco: applying $(ECO_PATCH)"; \
	  patch -p1 --batch --forward -d $(ECO_DIR)/src < $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }; \
	  sed -i -E 's#^(rtl|macros)/#$(ECO_DIR)/src/\1/#' $(ECO_DIR)/src/rtl/files.f; \
	  echo "eco: synthesizing the patched RTL, log in $(ECO_DIR)/syn/synth.log"; \
	  gatesyn tools/synth.tcl $(ECO_DIR)/syn $(ECO_DIR)/src/rtl/files.f constraints/func.sdc $(THREADS) \
	    > $(ECO_DIR)/syn/synth.log 2>&1 || { tail -30 $(ECO_DIR)/syn/synth.log; echo "eco: synthesis FAILED"; exit 1; }; \
	  grep -E '^synth:|FLOW-04[012]|ERROR' $(ECO_DIR)/syn/synth.log; \
	else \
	  echo "eco: $(ECO_PATCH) holds no change, so the frozen netlist stands"; \
	  cp $(SYNTH_NET) $(ECO_DIR)/syn/wcb.synth.v; \
	fi; \
	sed -i -E 's#"(rtl|model|tb|macros)/#"$(ECO_DIR)/src/\1/#' $(ECO_DIR)/src/design.json; \
	echo "eco: copying $(ECO_START) to $(ECO_DIR)/start.odb"; \
	cp $(ECO_START) $(ECO_DIR)/start.odb; \
	echo "eco: stage with $(ECO_THREADS) threads, log in $(ECO_DIR)/logs/eco.log"; \
	/usr/bin/time -f "eco: stage took %e s and %M kB" -o $(ECO_DIR)/logs/eco.time \
	  $(ECO_RUN) -log $(ECO_DIR)/logs/eco.log flow/eco_change.tcl > /dev/null 2>&1; \
	status=$$?; \
	cat $(ECO_DIR)/logs/eco.time; \
	grep -E '^(eco|merge_gds):|\[(ERROR|WARNING) (FLW|PSM|DRT)' $(ECO_DIR)/logs/eco.log; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO_DIR)/logs/eco.log; echo "eco: FAILED"; exit 1; fi; \
	echo $$sum > $@
