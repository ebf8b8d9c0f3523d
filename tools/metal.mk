# Metal-only trial on the spare-cell grade's routed layout, with laypnr

METAL_DIR     := $(BUILD)/metal
METAL_START   := $(SPARE_DIR)/pnr/final.odb
METAL_SDC     := constraints/func_950.sdc
METAL_GRADE   := flow/spare_settings.tcl
METAL_THREADS := $(PNR_ROUTE_THREADS)

METAL_IN := flow/settings.tcl $(METAL_GRADE) flow/metal_trial.tcl flow/clock_report.tcl $(METAL_SDC) constraints/common.tcl \
  scripts/merge_gds.py tools/hooks/finish_route.tcl tools/hooks/check_wiring.tcl $(SPARE_DIR)/pnr/final.stamp

METAL_RUN = env HOOK_DIR=$(CURDIR)/tools/hooks PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(METAL_DIR) \
  REPORTS_DIR=$(METAL_DIR)/reports METAL_START=$(METAL_DIR)/start.odb SDC_FILE=$(METAL_SDC) FLOW_GRADE_SETTINGS=$(METAL_GRADE) \
  laypnr -threads $(METAL_THREADS) -no_splash -exit

.PHONY: metal-trial signoff-metal

metal-trial: $(METAL_DIR)/trial.stamp

# The stamp holds a hash of the stage's scripts and of the spare-cell
# layout's own stamp. The trial never builds that layout, because a sign-off
# of the spare-cell grade may be reading it.
$(METAL_DIR)/trial.stamp: pnr-force
	@for file in $(METAL_START) $(SPARE_DIR)/pnr/final.stamp; do \
	  [ -f $$file ] || { echo "metal: $$file is missing, so run make spare-route first"; exit 1; }; \
	done
	@sum=$$( { echo $(METAL_START) $(PNR_PLATFORM); cat $(METAL_IN); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ -f $(METAL_DIR)/final.def ] && [ -f $(METAL_DIR)/final.gds ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "metal: up to date"; exit 0; \
	fi; \
	rm -rf $@ $(METAL_DIR)/reports $(METAL_DIR)/logs; \
	rm -f $(METAL_DIR)/start.odb $(addprefix $(METAL_DIR)/final.,odb def v gds); \
	mkdir -p $(METAL_DIR)/reports $(METAL_DIR)/logs; \
	echo "metal: copying $(METAL_START) to $(METAL_DIR)/start.odb"; \
	cp $(METAL_START) $(METAL_DIR)/start.odb; \
	echo "metal: trial with $(METAL_THREADS) threads, log in $(METAL_DIR)/logs/metal.log"; \
	/usr/bin/time -f "metal: stage took %e s and %M kB" -o $(METAL_DIR)/logs/metal.time \
	  $(METAL_RUN) -log $(METAL_DIR)/logs/metal.log flow/metal_trial.tcl > /dev/null 2>&1; \
	status=$$?; \
	cat $(METAL_DIR)/logs/metal.time; \
	grep -E '^(metal|merge_gds)|\[(ERROR|WARNING) (FLW|PSM|DRT)' $(METAL_DIR)/logs/metal.log; \
	if [ $$status -ne 0 ]; then tail -5 $(METAL_DIR)/logs/metal.log; echo "metal: FAILED"; exit 1; fi; \
	echo $$sum > $@

# Sign-off of the trial against the spare-cell grade's limits and its frozen table
signoff-metal: metal-trial
	signoff run signoff/wcb_metal.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/metal/signoff
