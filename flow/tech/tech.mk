# TECHNOLOGY SET-UP
BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
STAMP_DIR ?= $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME TECH_DIR

TECH_SOURCES = flow/tech/make_tech.tcl flow/tech/cells.tcl flow/tech/rc_fit.tcl
# A derivative with other SRAMs names a file of changes to the lists; the base names none.
TECH_CHANGES ?=

# CONTENT STAMPS
# $(call write_stamp,COMMANDS) writes what COMMANDS print into the stamp $@ and rewrites it only when
# that changes, so that what depends on it is made again on content, not dates. Makes that run side
# by side may stamp at once, so each writes a file of its own first.
write_stamp = new=$@.$$$$; { $(1); } > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The kit is read-only, so its place stands for its content in the stamp.
$(STAMP_DIR)/tech.sha: FORCE
	@mkdir -p $(@D)
	@$(call write_stamp,sha256sum $(TECH_SOURCES) $(TECH_CHANGES); echo "kit $(FLOW_HOME)/platforms/asap7")

$(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl &: $(STAMP_DIR)/tech.sha
	tclsh flow/tech/make_tech.tcl $(TECH_DIR) $(TECH_CHANGES)

tech: $(TECH_DIR)/tech.tcl

# FAULT TEST
# The set-up must refuse its bad input from tests/cases, name each fault and leave no folder behind.
TECH_FAULT_DIR = $(BUILD)/tech_fault
TECH_FAULT_CASE = tests/cases/tech_unmatched_dont_use.tcl
TECH_FAULTS = "don't-use pattern NAND6x\*_ASAP7_75t_\* matches no cell" "BUFx16f_ASAP7_75t_L is listed for use but BUFx16f_\* bars it"

tech_fault:
	rm -rf $(TECH_FAULT_DIR) && mkdir -p $(TECH_FAULT_DIR)
	@if tclsh flow/tech/make_tech.tcl $(TECH_FAULT_DIR)/tech $(TECH_FAULT_CASE) > $(TECH_FAULT_DIR)/make_tech.log 2>&1; then \
	  echo "the technology set-up passed its bad input"; exit 1; fi
	@for fault in $(TECH_FAULTS); do \
	  grep -q "$$fault" $(TECH_FAULT_DIR)/make_tech.log || { echo "fault not reported: $$fault"; exit 1; }; \
	done
	@test ! -e $(TECH_FAULT_DIR)/tech && test ! -e $(TECH_FAULT_DIR)/tech.partial \
	  || { echo "the failed set-up left a folder in $(TECH_FAULT_DIR)"; exit 1; }
	@cat $(TECH_FAULT_DIR)/make_tech.log
	@echo "the technology set-up fails on its bad input, as it must"

FORCE:

.PHONY: tech tech_fault FORCE
