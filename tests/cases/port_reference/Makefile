# PORT REFERENCE CASE
# Run from the repository's top: make -f tests/cases/port_reference/Makefile BUILD=... THREADS=2
BUILD ?= build
THREADS ?= 2
include tools/tools.mk
OPENROAD ?= openroad

CASE_DIR = tests/cases/port_reference
PORT_REFERENCE_DIR = $(BUILD)/port_reference
CASE_ENV = TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) PORT_REFERENCE_OUT=$(PORT_REFERENCE_DIR)
TIMER_router = $(PNR)
TIMER_openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# LAYOUT AND PARASITICS
# The case is placed again on every run, so that a new router is seen at once.
$(PORT_REFERENCE_DIR)/port_reference.spef: $(TECH_DIR)/tech.tcl FORCE
	rm -rf $(PORT_REFERENCE_DIR) && mkdir -p $(PORT_REFERENCE_DIR)
	$(CASE_ENV) $(PNR) $(CASE_DIR)/place.tcl > $(PORT_REFERENCE_DIR)/place.log 2>&1 \
	  || { tail -20 $(PORT_REFERENCE_DIR)/place.log; exit 1; }

# TIMING
# Both timers run the same script on the same DEF, SPEF and SDC.
$(PORT_REFERENCE_DIR)/%.rpt: $(PORT_REFERENCE_DIR)/port_reference.spef
	$(CASE_ENV) PORT_REFERENCE_TIMER=$* $(TIMER_$*) $(CASE_DIR)/timing.tcl > $(PORT_REFERENCE_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PORT_REFERENCE_DIR)/$*.log; exit 1; }

port_reference: $(PORT_REFERENCE_DIR)/router.rpt $(PORT_REFERENCE_DIR)/openroad.rpt
	python3 $(CASE_DIR)/compare.py $^

# FAULT TEST
# The comparison must refuse a router report that lacks the feed-through's setup slack.
port_reference_fault: $(PORT_REFERENCE_DIR)/openroad.rpt
	@if python3 $(CASE_DIR)/compare.py $(CASE_DIR)/missing_slack.rpt $< > $(PORT_REFERENCE_DIR)/fault.log 2>&1; then \
	  cat $(PORT_REFERENCE_DIR)/fault.log; echo "the comparison passed its bad input"; exit 1; fi
	@grep -q "path in_out max ss has 0 slack lines" $(PORT_REFERENCE_DIR)/fault.log \
	  || { cat $(PORT_REFERENCE_DIR)/fault.log; echo "fault not reported: missing slack line"; exit 1; }
	@cat $(PORT_REFERENCE_DIR)/fault.log
	@echo "the comparison fails on its bad input, as it must"

.PHONY: port_reference port_reference_fault
