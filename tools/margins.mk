# Margin reports of the final layout with laypnr, on the sign-off's parasitics

SIGNOFF_NAME ?= wcb_128
MARGIN_DIR   ?= $(BUILD)/margins
MARGIN_SPEF  ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
MARGIN_SINKS ?= $(PNR_DIR)/reports/7_route_arrivals.txt

.PHONY: margins clock-table-final

# Worst setup of every group at SS in the functional mode, worst hold at FF
# in both modes, and the latest clock sinks traced to the port
margins:
	@mkdir -p $(MARGIN_DIR)
	@for run in ss:func:SS ff:func:FF ff:shift:FF; do \
	  corner=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; spef=$${rest#*:}; \
	  report=$(MARGIN_DIR)/$${corner}_$${mode}.txt; \
	  env $(LAYOUT_ENV) MARGIN_CORNER=$$corner MARGIN_MODE=$$mode MARGIN_SPEF=$(MARGIN_SPEF)/$$spef.spef \
	    MARGIN_ARRIVALS=$(MARGIN_SINKS) MARGIN_REPORT=$$report \
	    laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(MARGIN_DIR)/$${corner}_$${mode}.log flow/margins.tcl > /dev/null 2>&1 \
	    || { tail -5 $(MARGIN_DIR)/$${corner}_$${mode}.log; echo "margins: $$corner $$mode FAILED"; exit 1; }; \
	  sed -n '1,/^$$/p' $$report; \
	done

# Each sink's clock arrival at SS and FF on the sign-off's parasitics, and
# the region table against the clock targets
$(MARGIN_DIR)/final_arrivals.txt: $(LAYOUT_STAMP) flow/clock_arrivals.tcl flow/clock_report.tcl $(MARGIN_SPEF)/SS.spef $(MARGIN_SPEF)/FF.spef
	@mkdir -p $(MARGIN_DIR)
	@env $(LAYOUT_ENV) ARRIVAL_SPEF_DIR=$(MARGIN_SPEF) ARRIVAL_REPORT=$@.part \
	  laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(MARGIN_DIR)/final_arrivals.log flow/clock_arrivals.tcl > /dev/null 2>&1 \
	  || { tail -5 $(MARGIN_DIR)/final_arrivals.log; echo "final arrivals: FAILED"; exit 1; }
	@grep '^clock report:' $(MARGIN_DIR)/final_arrivals.log
	@mv $@.part $@

clock-table-final: $(MARGIN_DIR)/final_arrivals.txt
	@$(PYTHON) scripts/clock_table.py $<
