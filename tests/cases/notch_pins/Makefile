# NOTCH PIN CASES
# Run from the repository's top: make -f tests/cases/notch_pins/Makefile BUILD=... THREADS=4
BUILD ?= build
THREADS ?= 4
include tools/tools.mk

NOTCH_DIR = $(BUILD)/notch_pins
NOTCH_CASES ?= tests/cases/notch_pins/cases.txt

# Each case must leave exactly the router markers that its line expects. A case whose route fails or
# writes no report counts as failed.
notch_pins: $(TECH_DIR)/tech.tcl
	@mkdir -p $(NOTCH_DIR)
	@passed=0; failed=0; \
	while read -r name shape setback expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  out=$(NOTCH_DIR)/$$name; rm -rf $$out; mkdir -p $$out; \
	  if ! TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) NOTCH_CASE=$$shape NOTCH_SETBACK=$$setback NOTCH_OUT=$$out \
	    $(PNR) tests/cases/notch_pins/notch_pins.tcl > $$out/route.log 2>&1 || [ ! -f $$out/route_drc.rpt ]; then \
	    echo "FAIL $$name: no route report (log $$out/route.log)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  markers=$$(grep -c '^violation type' $$out/route_drc.rpt); \
	  if [ "$$markers" = "$$expected" ]; then \
	    echo "PASS $$name: $$markers markers, setback $$setback um"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: $$markers markers, expected $$expected (log $$out/route.log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(NOTCH_CASES); \
	echo "notch_pins: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: notch_pins
