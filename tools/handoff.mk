# Hand-off to chip integration, and its read-back in laypnr

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_VIEW_DIR  ?= $(BUILD)/handoff_views
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
LAYOUT_RUN        ?=
LAYOUT_NAME       ?= the frozen layout

HANDOFF_VIEWS := wcb.lef wcb.v wcb_ss.lib wcb_ff.lib wcb_ss.spef wcb_ff.spef wcb_func.sdc wcb_shift.sdc
HANDOFF_FILES := wcb.gds $(HANDOFF_VIEWS) region_clock_table.txt region_table.rst

.PHONY: layout-handoff layout-handoff-check handoff-check-negative

# Gather the final layout's GDS, its views on the sign-off's parasitics, the
# region clock table from the arrivals on the same parasitics, and the
# manifest. Each corner's model has a laypnr session of its own, and a third
# session with both corners writes the abstract, netlist and constraints.
# LAYOUT_DIR names the layout: the frozen one by default, or the ECO's.
# Without LAYOUT_RUN the manifest names the final DEF by its checksum, as
# make signoff does, where it was left empty before.
layout-handoff: $(LAYOUT_STAMP) $(MARGIN_DIR)/final_arrivals.txt
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_VIEW_DIR)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_VIEW_DIR)
	@for corners in ss ff "ss ff"; do \
	  log=$(HANDOFF_VIEW_DIR)/views_$$(echo $$corners | tr ' ' _).log; \
	  echo "handoff: views at $$corners on $(MARGIN_SPEF), log in $$log"; \
	  env VIEW_CORNER="$$corners" VIEW_DIR=$(HANDOFF_VIEW_DIR) VIEW_SPEF_DIR=$(MARGIN_SPEF) $(LAYOUT_ENV) \
	    laypnr -threads $(PNR_THREADS) -no_splash -exit -log $$log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -5 $$log; echo "handoff: views at $$corners FAILED"; exit 1; }; \
	  grep -E '^views:|\[(ERROR|WARNING) ' $$log; \
	done
	@echo "handoff: copying the GDS of $(LAYOUT_DIR) and the views to $(HANDOFF_DIR)"
	@cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/wcb.gds
	@cp $(addprefix $(HANDOFF_VIEW_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	@run="$(LAYOUT_RUN)"; \
	[ -n "$$run" ] || run="make handoff on final.def $$(sha256sum $(LAYOUT_DIR)/final.def | cut -c1-12)"; \
	$(PYTHON) scripts/clock_table.py --run "$$run" --table $(HANDOFF_DIR)/region_clock_table.txt \
	  --rst $(HANDOFF_DIR)/region_table.rst $(MARGIN_DIR)/final_arrivals.txt && \
	$(PYTHON) scripts/handoff_manifest.py --run "$$run" --layout "$(LAYOUT_NAME)" --output $(HANDOFF_DIR)/MANIFEST.txt \
	  $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# Each read-back is a laypnr session of its own: the abstract with the model
# of one corner, then the netlist with the Liberty, parasitics and
# constraints of one corner and one mode.
VIEWS_CHECK_RUN = PLATFORM_DIR=$(PNR_PLATFORM) DEF_FILE=$(LAYOUT_DIR)/final.def \
  laypnr -threads $(PNR_THREADS) -no_splash -exit

define views_check_session
  log=$(3)/$(4).log; \
  echo "handoff-check: $(4), log in $$log"; \
  if env HANDOFF_DIR=$(2) CHECK_DIR=$(3) $(1) $(VIEWS_CHECK_RUN) -log $$log flow/views_check.tcl > /dev/null 2>&1; then \
    grep -E '^views check:' $$log; \
  else \
    grep -E '^views check:|\[ERROR' $$log; failed="$$failed $(4)"; \
  fi
endef

# Read the hand-off back as an integrator would
layout-handoff-check: layout-handoff
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=""; \
	for corner in ss ff; do \
	  $(call views_check_session,CHECK_PART=abstract CHECK_CORNER=$$corner,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR),abstract_$$corner); \
	  for mode in func shift; do \
	    $(call views_check_session,CHECK_PART=flat CHECK_CORNER=$$corner CHECK_MODE=$$mode,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR),flat_$${corner}_$$mode); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL in$$failed"; exit 1; fi; \
	echo "handoff-check: PASS (abstract, model, netlist, constraints and parasitics read back at SS and FF)"

# Show that the read-back refuses an abstract with host_wr_valid moved from
# the north edge to the west edge
handoff-check-negative: layout-handoff
	@rm -rf $(HANDOFF_CHECK_DIR)/negative
	@mkdir -p $(HANDOFF_CHECK_DIR)/negative/handoff
	@for file in $(filter-out wcb.lef,$(HANDOFF_FILES)); do \
	  ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_CHECK_DIR)/negative/handoff/$$file; done
	@perl -0pe 's/(PIN host_wr_valid\n.*?RECT\s+)\S+ \S+ \S+ \S+/$${1}0 100.008 0.024 100.092/s' \
	  $(HANDOFF_DIR)/wcb.lef > $(HANDOFF_CHECK_DIR)/negative/handoff/wcb.lef
	@if cmp -s $(HANDOFF_DIR)/wcb.lef $(HANDOFF_CHECK_DIR)/negative/handoff/wcb.lef; then \
	  echo "handoff-check-negative: FAIL (host_wr_valid was not moved)"; exit 1; fi
	@failed=""; \
	$(call views_check_session,CHECK_PART=abstract CHECK_CORNER=ss,$(HANDOFF_CHECK_DIR)/negative/handoff,$(HANDOFF_CHECK_DIR)/negative,abstract_ss); \
	if [ -z "$$failed" ]; then echo "handoff-check-negative: FAIL (the moved pin passed)"; exit 1; fi; \
	if ! grep -q '^views check:   host_wr_valid: side west in the LEF, north in the DEF' $(HANDOFF_CHECK_DIR)/negative/abstract_ss.log; then \
	  echo "handoff-check-negative: FAIL (the read-back stopped, but not on the moved pin)"; exit 1; fi; \
	echo "handoff-check-negative: PASS (the moved pin was refused)"
