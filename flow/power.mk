# POWER BREAKDOWN
# Sign-off's power at TT on the workload window, split by kind, unit and threshold voltage, from the
# working files of a full sign-off run.
BUILD ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff/full
POWER_DIR = $(BUILD)/power
POWER_LIMITS ?= signoff/kokanee_txc.limits.toml
POWER_SCRIPT = python3 -B flow/power_breakdown.py $(SIGNOFF_OUT)

.PHONY: power_breakdown power_breakdown_fault

power_breakdown: $(POWER_DIR)/breakdown.txt

$(POWER_DIR)/breakdown.txt: $(SIGNOFF_OUT)/report.json $(POWER_LIMITS) flow/power_breakdown.py flow/port_timing.py
	@mkdir -p $(@D)
	$(POWER_SCRIPT) $@.new --limits $(POWER_LIMITS)
	mv $@.new $@

# $(call power_fault,CASE,EXPECTED) fails unless the script stops on the instance table CASE with
# EXPECTED in its message.
define power_fault
	@mkdir -p $(POWER_DIR)/faults
	@if $(POWER_SCRIPT) $(POWER_DIR)/faults/$(1).txt --limits $(POWER_LIMITS) \
	  --instances tests/cases/power_breakdown/$(1) > $(POWER_DIR)/faults/$(1).log 2>&1; then \
	  echo "power_breakdown passed its bad input $(1)"; exit 1; fi
	@grep -q -E '^power_breakdown: .*$(2)' $(POWER_DIR)/faults/$(1).log \
	  || { cat $(POWER_DIR)/faults/$(1).log; echo "power_breakdown failed, but not on its bad input $(1)"; exit 1; }
	@echo "power_breakdown fails on $(1), as it must:"
	@cat $(POWER_DIR)/faults/$(1).log
endef

# A table cut inside a line, and one cut after whole lines.
power_breakdown_fault: $(SIGNOFF_OUT)/report.json
	$(call power_fault,instances_cut.tsv,unparsed line)
	$(call power_fault,instances_truncated.tsv,does not add up)
