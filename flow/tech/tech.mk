# TECHNOLOGY SET-UP
BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
STAMP_DIR ?= $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME TECH_DIR

TECH_SOURCES = flow/tech/make_tech.tcl flow/tech/cells.tcl flow/tech/rc_fit.tcl

# The kit is read-only, so its place stands for its content in the stamp.
$(STAMP_DIR)/tech.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TECH_SOURCES); echo "kit $(FLOW_HOME)/platforms/asap7"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl &: $(STAMP_DIR)/tech.sha
	tclsh flow/tech/make_tech.tcl $(TECH_DIR)

tech: $(TECH_DIR)/tech.tcl

FORCE:

.PHONY: tech FORCE
