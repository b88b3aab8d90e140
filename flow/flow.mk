# LAYOUT SETTINGS
THREADS ?= 8
BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
TECH_DIR ?= $(BUILD)/tech
PICTURE_DIR ?= $(BUILD)/pictures
NETLIST ?= $(BUILD)/synth/kokanee_txc.v
SDC_FUNC ?= constraints/kokanee_txc_func.sdc
SDC_SHIFT ?= constraints/kokanee_txc_shift.sdc
# A speed grade or derivative names its own settings and margins (flow/settings.tcl,
# flow/margins.tcl); the base names none.
GRADE_SETTINGS ?=
GRADE_MARGINS ?=
# A derivative with other SRAMs places them with a script of its own.
FLOORPLAN_MACROS ?= flow/macros.tcl
# Outline frozen at RTL freeze from the first synthesis (49,039 cells, 6,945.8 um2), as
# "die_width die_height notch_width notch_height" in um; empty computes it from the netlist.
OUTLINE ?= 262.224 174.960 104.976 77.760
OPENROAD ?= openroad

export THREADS PNR_DIR TECH_DIR PICTURE_DIR NETLIST OUTLINE OPENROAD
export SDC = $(SDC_FUNC)
export SDC_SHIFT GRADE_SETTINGS GRADE_MARGINS FLOORPLAN_MACROS

# $(call run_stage,SCRIPT,NAME) runs a stage script with its log and time beside its database.
define run_stage
	$(TIME) -o $(PNR_DIR)/$(2).time $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }
endef
TIME = /usr/bin/time -f "%e s elapsed, %M kB peak, threads $(THREADS)"

TECH_INPUTS = $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl flow/margins.tcl flow/settings.tcl flow/load.tcl \
  flow/guards.tcl flow/queries.tcl $(PNR_HOOKS) $(GRADE_SETTINGS) $(GRADE_MARGINS)

# CONTENT STAMPS
# A stage runs again when the hash of its inputs changes, whatever their dates. Each stamp is
# rewritten only when its hash does.
$(PNR_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@$(call write_stamp,sha256sum $(INPUTS_$*) && echo "$(SETTINGS_$*)")

FORCE:

# Stamps of stages that read an earlier stage's output wait for it.
$(PNR_DIR)/1_floorplan.sha: $(NETLIST) $(TECH_DIR)/tech.tcl
$(PNR_DIR)/2_pdn.sha: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_gpl.sha: $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/4_place.sha: $(PNR_DIR)/3_gpl.odb
$(PNR_DIR)/5_cts.sha: $(PNR_DIR)/4_place.odb
$(PNR_DIR)/6_route.sha: $(PNR_DIR)/5_cts.odb
$(PNR_DIR)/gds_6_final.sha: $(PNR_DIR)/6_final.def
$(PNR_DIR)/7_eco.sha: $(PNR_DIR)/6_final.odb
$(PNR_DIR)/gds_7_eco.sha: $(PNR_DIR)/7_eco.def
$(PNR_DIR)/handoff.sha: $(PNR_DIR)/7_eco.odb
$(PNR_DIR)/routed_picture.sha: $(PNR_DIR)/7_eco.def
$(PNR_DIR)/pictures.sha: $(PNR_DIR)/4_place.def

# FLOORPLAN
INPUTS_1_floorplan = $(TECH_INPUTS) $(NETLIST) $(SDC_FUNC) flow/floorplan.tcl $(FLOORPLAN_MACROS) flow/pins.tcl \
  flow/scan_swap.tcl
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
INPUTS_4_place = $(TECH_INPUTS) $(SDC_FUNC) $(PNR_DIR)/3_gpl.odb flow/place.tcl flow/clock_gate_model.tcl flow/reset_tree.tcl flow/feedthrough.tcl flow/spares.tcl
SETTINGS_4_place = $(THREADS)
$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.sha
	$(call run_stage,flow/place.tcl,4_place)
	@grep -E '^place:|^spares:|^(Net|Percentage drop) ' $(PNR_DIR)/4_place.log

$(PNR_DIR)/4_place.def: $(PNR_DIR)/4_place.odb

# CLOCK TREE AND REPAIR AT BOTH CORNERS
CORNER_INPUTS = $(TECH_INPUTS) flow/load_corners.tcl flow/port_delays.tcl flow/reference_pins.tcl checks/read_stage.tcl \
  $(TECH_DIR)/hold_cells.txt $(TECH_DIR)/fill_cells.txt
INPUTS_5_cts = $(CORNER_INPUTS) $(SDC_FUNC) $(PNR_DIR)/4_place.odb flow/cts.tcl
SETTINGS_5_cts = $(THREADS)
$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/5_cts.sha
	$(call run_stage,flow/cts.tcl,5_cts)
	@grep -E '^cts: (ss|ff) ' $(PNR_DIR)/5_cts.log

$(PNR_DIR)/5_cts.def: $(PNR_DIR)/5_cts.odb

# ROUTE AND FILL
INPUTS_6_route = $(CORNER_INPUTS) $(SDC_FUNC) $(PNR_DIR)/5_cts.odb flow/route.tcl
SETTINGS_6_route = $(THREADS)
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_route.sha
	$(call run_stage,flow/route.tcl,6_route)
	@grep -a -E '^route: |^(global route|repaired global route): |^Total (wire length|number of vias) =|$(PNR_ROUTE_MESSAGES)' \
	  $(PNR_DIR)/6_route.log

$(PNR_DIR)/6_final.def: $(PNR_DIR)/6_final.odb

# GDS
# KLayout merges the routed DEF with the kit's cell layouts. The SRAMs have no layout in the kit and
# stay empty cells, which sign-off takes as black boxes.
KLAYOUT ?= klayout
GDS_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/gds/*.gds))
GDS_ALLOW_EMPTY = fakeram.*

# $(call stream,NAME) writes $(PNR_DIR)/NAME.gds from $(PNR_DIR)/NAME.def.
define stream
	$(TIME) -o $(PNR_DIR)/gds_$(1).time $(KLAYOUT) -zz -r flow/gds.py -rd top=$(TOP) \
	  -rd def_file=$(PNR_DIR)/$(1).def -rd gds_file=$(PNR_DIR)/$(1).gds -rd lef_list=$(TECH_DIR)/lef.list \
	  -rd lyt=$(GDS_LYT) -rd "cell_gds=$(GDS_CELLS)" -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	  > $(PNR_DIR)/gds_$(1).log 2>&1 || { tail -20 $(PNR_DIR)/gds_$(1).log; exit 1; }
	@grep '^gds:' $(PNR_DIR)/gds_$(1).log
endef

INPUTS_gds_6_final = $(PNR_DIR)/6_final.def $(TECH_DIR)/lef.list flow/gds.py $(GDS_CELLS) $(GDS_LYT)
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/gds_6_final.sha
	$(call stream,6_final)

# ECO ON THE ROUTED DATABASE
# The last violations are repaired on extracted wires and routed again; with nothing to repair the
# routed database is copied through.
INPUTS_7_eco = $(CORNER_INPUTS) $(SDC_FUNC) $(PNR_DIR)/6_final.odb \
               $(PNR_DIR)/6_final.def flow/eco.tcl
SETTINGS_7_eco = $(THREADS)
$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco.sha
	$(call run_stage,flow/eco.tcl,7_eco)
	@grep -E '^eco: ' $(PNR_DIR)/7_eco.log

$(PNR_DIR)/7_eco.def: $(PNR_DIR)/7_eco.odb

INPUTS_gds_7_eco = $(PNR_DIR)/7_eco.def $(TECH_DIR)/lef.list flow/gds.py $(GDS_CELLS) $(GDS_LYT)
$(PNR_DIR)/7_eco.gds: $(PNR_DIR)/gds_7_eco.sha
	$(call stream,7_eco)

# HAND-OFF VIEWS
# Netlist, SDCs, SPEF and abstract come from one session, and each corner's timing view from a session
# of its own, on an SDC without the driving cells, which would be counted into every arc.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS = ss ff
INPUTS_handoff = $(TECH_INPUTS) $(PNR_DIR)/7_eco.odb $(PNR_DIR)/outline.rpt flow/handoff.tcl \
                 $(SDC_FUNC) $(SDC_SHIFT)
SETTINGS_handoff = $(THREADS) $(HANDOFF_CORNERS)
$(HANDOFF_DIR)/$(TOP).v: $(PNR_DIR)/handoff.sha
	@mkdir -p $(HANDOFF_DIR)
	grep -v 'set_driving_cell' $(SDC_FUNC) > $(HANDOFF_DIR)/$(TOP)_view.sdc
	HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DB=$(PNR_DIR)/7_eco.odb $(call run_stage,flow/handoff.tcl,handoff)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DB=$(PNR_DIR)/7_eco.odb HANDOFF_CORNER=$$corner \
	    $(call run_stage,flow/handoff.tcl,handoff_$$corner) || exit 1; \
	done
	@grep -h '^handoff:' $(PNR_DIR)/handoff.log $(foreach corner,$(HANDOFF_CORNERS),$(PNR_DIR)/handoff_$(corner).log)

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/7_eco.gds
	@mkdir -p $(@D)
	cp $< $@

# The chain file comes from the scan stitch, which has no rule of its own, so it is taken once the
# views are up to date.
$(HANDOFF_DIR)/$(TOP)_chains.txt: $(HANDOFF_DIR)/$(TOP).v
	cp $(PNR_DIR)/chains.txt $@

# MANIFEST AND PORT TIMING
# The manifest is written again on every call, so that it names the commit that the views were last
# checked against. It fails on a missing or empty view.
$(HANDOFF_DIR)/$(TOP)_manifest.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_chains.txt \
                                     flow/handoff_manifest.py FORCE
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) $(TOP) $@

$(HANDOFF_DIR)/$(TOP)_port_timing.rst: $(HANDOFF_DIR)/$(TOP)_manifest.txt flow/port_timing.py
	python3 flow/port_timing.py $(HANDOFF_DIR) $(TOP) > $@.new
	mv $@.new $@
	@cat $@

handoff: $(HANDOFF_DIR)/$(TOP)_manifest.txt $(HANDOFF_DIR)/$(TOP)_port_timing.rst

# FAULTS
# The manifest must fail on an empty view, and port timing on a slow view without setup arcs.
HANDOFF_FAULT_DIR = $(BUILD)/handoff_faults
HANDOFF_LINKED = $(TOP).v $(TOP).lef $(TOP)_ff.lib $(TOP)_ss.spef $(TOP)_ff.spef $(TOP)_func.sdc \
                 $(TOP)_shift.sdc $(TOP).gds $(TOP)_chains.txt $(TOP)_manifest.txt
handoff_faults: $(HANDOFF_DIR)/$(TOP)_manifest.txt
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	for name in $(HANDOFF_LINKED); do ln -s $(abspath $(HANDOFF_DIR))/$$name $(HANDOFF_FAULT_DIR)/$$name; done
	sed 's/setup_rising/setup_removed/' $(HANDOFF_DIR)/$(TOP)_ss.lib > $(HANDOFF_FAULT_DIR)/$(TOP)_ss.lib
	if python3 flow/port_timing.py $(HANDOFF_FAULT_DIR) $(TOP) > $(HANDOFF_FAULT_DIR)/port_timing.log 2>&1; then \
	  echo "port timing passed a view without setup arcs"; exit 1; fi
	grep 'request inputs have no setup_rising arc at ss' $(HANDOFF_FAULT_DIR)/port_timing.log
	rm $(HANDOFF_FAULT_DIR)/$(TOP).lef && touch $(HANDOFF_FAULT_DIR)/$(TOP).lef
	if python3 flow/handoff_manifest.py $(HANDOFF_FAULT_DIR) $(TOP) $(HANDOFF_FAULT_DIR)/manifest.txt \
	  > $(HANDOFF_FAULT_DIR)/manifest.log 2>&1; then echo "manifest passed an empty view"; exit 1; fi
	grep 'abstract view $(TOP).lef is empty' $(HANDOFF_FAULT_DIR)/manifest.log
	test ! -e $(HANDOFF_FAULT_DIR)/manifest.txt
	@echo "handoff_faults: both fail on their bad inputs, as they must"

.PHONY: handoff_faults

# PICTURES
INPUTS_pictures = $(PNR_DIR)/4_place.def flow/picture.tcl flow/settings.tcl $(TECH_DIR)/tech.tcl
$(PICTURE_DIR)/placed.png: $(PNR_DIR)/pictures.sha
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/pictures.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/pictures.log; exit 1; }

INPUTS_routed_picture = $(PNR_DIR)/7_eco.def flow/picture_routed.tcl $(TECH_DIR)/tech.tcl
$(PICTURE_DIR)/routed.png: $(PNR_DIR)/routed_picture.sha
	@mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture_routed.tcl \
	  > $(PNR_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/routed_picture.log; exit 1; }

# FLOORPLAN CHECK
FLOORPLAN_CHECK = $(PNR) checks/floorplan_check.tcl
floorplan_check: $(PNR_DIR)/4_place.def
	CHECK_DEF=$(PNR_DIR)/4_place.def CHECK_CHAINS=$(PNR_DIR)/chains.txt $(FLOORPLAN_CHECK)

# The faulty copy must fail the check, on each fault that it carries.
FLOORPLAN_FAULTS ?= tests/cases/floorplan_faults.tcl
floorplan_check_faults: $(PNR_DIR)/4_place.def
	$(PNR) $(FLOORPLAN_FAULTS) > $(PNR_DIR)/floorplan_faults.log 2>&1 \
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
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds
eco: $(PNR_DIR)/7_eco.gds
handoff: $(HANDOFF_DIR)/$(TOP).v
pictures_routed: $(PICTURE_DIR)/routed.png
pictures: $(PICTURE_DIR)/placed.png

.PHONY: FORCE floorplan pdn global_place place cts route gds eco handoff pictures pictures_routed floorplan_check floorplan_check_faults
