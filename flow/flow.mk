# LAYOUT SETTINGS
THREADS ?= 8
BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
TECH_DIR ?= $(BUILD)/tech
PICTURE_DIR ?= $(BUILD)/pictures
NETLIST ?= $(BUILD)/synth/kokanee_txc.v
SDC_FUNC ?= constraints/kokanee_txc_func.sdc
# Frozen outline, "die_width die_height notch_width notch_height" in um; empty computes it from the netlist.
OUTLINE ?=
OPENROAD ?= openroad

export THREADS PNR_DIR TECH_DIR PICTURE_DIR NETLIST OUTLINE
export SDC = $(SDC_FUNC)

# $(call run_stage,SCRIPT,NAME) runs a stage script with its log and time beside its database.
define run_stage
	$(TIME) -o $(PNR_DIR)/$(2).time $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }
endef
TIME = /usr/bin/time -f "%e s elapsed, %M kB peak, threads $(THREADS)"

TECH_INPUTS = $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl flow/margins.tcl flow/settings.tcl flow/load.tcl

# CONTENT STAMPS
# A stage runs again when the hash of its inputs changes, whatever their dates. Each stamp is
# rewritten only when its hash does.
$(PNR_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new && echo "$(SETTINGS_$*)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Stamps of stages that read an earlier stage's output wait for it.
$(PNR_DIR)/1_floorplan.sha: $(NETLIST) $(TECH_DIR)/tech.tcl
$(PNR_DIR)/2_pdn.sha: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_gpl.sha: $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/4_place.sha: $(PNR_DIR)/3_gpl.odb
$(PNR_DIR)/pictures.sha: $(PNR_DIR)/4_place.def

# FLOORPLAN
INPUTS_1_floorplan = $(TECH_INPUTS) $(NETLIST) $(SDC_FUNC) flow/floorplan.tcl flow/scan_swap.tcl
SETTINGS_1_floorplan = $(OUTLINE) $(THREADS)
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(call run_stage,flow/floorplan.tcl,1_floorplan)
	@grep '^outline:' $(PNR_DIR)/1_floorplan.log

# POWER GRID
INPUTS_2_pdn = $(TECH_INPUTS) $(SDC_FUNC) $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl
SETTINGS_2_pdn = $(THREADS)
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha
	$(call run_stage,flow/pdn.tcl,2_pdn)

# GLOBAL PLACEMENT AND SCAN STITCH
INPUTS_3_gpl = $(TECH_INPUTS) $(SDC_FUNC) $(PNR_DIR)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl
SETTINGS_3_gpl = $(THREADS)
$(PNR_DIR)/3_gpl.odb: $(PNR_DIR)/3_gpl.sha
	$(call run_stage,flow/global_place.tcl,3_gpl)

# DETAILED PLACEMENT AND REPAIR
INPUTS_4_place = $(TECH_INPUTS) $(SDC_FUNC) $(PNR_DIR)/3_gpl.odb flow/place.tcl
SETTINGS_4_place = $(THREADS)
$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.sha
	$(call run_stage,flow/place.tcl,4_place)
	@grep -E '^place:|^(Net|Percentage drop) ' $(PNR_DIR)/4_place.log

$(PNR_DIR)/4_place.def: $(PNR_DIR)/4_place.odb

# PICTURES
INPUTS_pictures = $(PNR_DIR)/4_place.def flow/picture.tcl flow/settings.tcl $(TECH_DIR)/tech.tcl
$(PICTURE_DIR)/placed.png: $(PNR_DIR)/pictures.sha
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/pictures.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/pictures.log; exit 1; }

# FLOORPLAN CHECK
FLOORPLAN_CHECK = $(PNR) checks/floorplan_check.tcl
floorplan_check: $(PNR_DIR)/4_place.def
	CHECK_DEF=$(PNR_DIR)/4_place.def CHECK_CHAINS=$(PNR_DIR)/chains.txt $(FLOORPLAN_CHECK)

# The faulty copy must fail the check, on each fault that it carries.
floorplan_check_faults: $(PNR_DIR)/4_place.def
	$(PNR) tests/cases/floorplan_faults.tcl > $(PNR_DIR)/floorplan_faults.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/floorplan_faults.log; exit 1; }
	if CHECK_DEF=$(PNR_DIR)/faults/4_place.def CHECK_CHAINS=$(PNR_DIR)/faults/chains.txt \
	  $(FLOORPLAN_CHECK) > $(PNR_DIR)/faults/check.log 2>&1; then \
	  echo "floorplan check passed a faulty layout"; exit 1; fi
	for name in $$(cat $(PNR_DIR)/faults/expected.txt); do \
	  grep "^FAIL $$name:" $(PNR_DIR)/faults/check.log || { echo "fault not found: $$name"; exit 1; }; \
	done

# STAGES
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
global_place: $(PNR_DIR)/3_gpl.odb
place: $(PNR_DIR)/4_place.odb
pictures: $(PICTURE_DIR)/placed.png

.PHONY: FORCE floorplan pdn global_place place pictures floorplan_check floorplan_check_faults
