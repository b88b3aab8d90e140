# ROUTE TRIALS
# A trial routes the clock-tree database again in a folder of its own, with the hooks of
# route_trials.tcl, and runs the RC correlation check on it (run records 10 and 11). TRIAL is
# guide_layers, no_timing or layer_plan. The forecast table has estimates follow the kit's
# extraction rules in place of the fitted table.
TRIAL ?= guide_layers
TRIAL_DIR = $(BUILD)/trials/$(TRIAL)
TRIAL_FORECAST = $(BUILD)/trials/forecast.tcl
EXTRACTION_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(TRIAL_FORECAST):
	@mkdir -p $(@D)
	echo "set_extraction_rules_file $(EXTRACTION_RULES)" > $@

route_trial: $(PNR_DIR)/5_cts.odb $(TRIAL_FORECAST)
	@mkdir -p $(TRIAL_DIR)/pnr
	ln -sf $(abspath $(PNR_DIR)/5_cts.odb) $(TRIAL_DIR)/pnr/5_cts.odb
	$(TIME) -o $(TRIAL_DIR)/pnr/6_route.time env PNR_DIR=$(TRIAL_DIR)/pnr ROUTE_TRIAL=$(TRIAL) \
	  ROUTE_TRIAL_HOOKS=tools/route_trials.tcl $(PNR) flow/route.tcl > $(TRIAL_DIR)/pnr/6_route.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/pnr/6_route.log; exit 1; }
	@grep -a -E '^trial: |^route: |^(global route|repaired global route): |^Total wire length =' $(TRIAL_DIR)/pnr/6_route.log
	-$(MAKE) --no-print-directory rc_correlation RC_DB=$(TRIAL_DIR)/pnr/6_final.odb CHECK_DIR=$(TRIAL_DIR)/checks
	-$(MAKE) --no-print-directory rc_correlation RC_DB=$(TRIAL_DIR)/pnr/6_final.odb CHECK_DIR=$(TRIAL_DIR)/checks_forecast \
	  RC_TABLE=$(TRIAL_FORECAST)

.PHONY: route_trial
