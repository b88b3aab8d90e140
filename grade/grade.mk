# SPEED GRADE 1200: RELEASE 1.3
# Release 1.2 closed at 1.2 GHz (0.833 ns), in release 1.2's outline, pins and pin order. Its sources
# are release 1.2's patched copy (eco/bc1_rgb/) with the grade's own patches of grade/1200/ on top,
# copied under the build folder. The whole flow runs on that copy in a build folder of the grade's
# own, with the released flow's scripts; what the grade sets differently enters as a parameter
# (constraints, settings, margins) whose default is the base's.
GRADE = 1200
GRADE_DIR = grade/$(GRADE)
GRADE_BUILD = $(BUILD)/$(GRADE)
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PNR = $(GRADE_BUILD)/pnr
GRADE_PERIOD_NS = 0.833
GRADE_CONFIG = signoff/$(TOP)_$(GRADE).toml
GRADE_SDC_FUNC = $(GRADE_DIR)/$(TOP)_$(GRADE)_func.sdc
GRADE_RTL_PATCHES = $(sort $(wildcard $(GRADE_DIR)/rtl_*.patch))
GRADE_PATCHES = $(ECO_PATCHES) $(GRADE_DIR)/design.patch $(GRADE_RTL_PATCHES)
GRADE_SETTINGS_FILE = $(wildcard $(GRADE_DIR)/settings.tcl)
GRADE_MARGINS_FILE = $(wildcard $(GRADE_DIR)/margins.tcl)

# The nested make builds in the grade's folder. Folders that the top make exports are named again,
# and the base's technology set-up serves, so it is not remade there.
GRADE_MAKE = $(MAKE) --no-print-directory -o $(TECH_DIR)/tech.tcl -o $(TECH_DIR)/rc.tcl \
  BUILD=$(GRADE_BUILD) TECH_DIR=$(TECH_DIR) PNR_DIR=$(GRADE_PNR) PICTURE_DIR=$(GRADE_BUILD)/pictures \
  NETLIST=$(GRADE_BUILD)/synth/$(TOP).v FILE_LIST=$(GRADE_SRC)/rtl/files.f \
  SDC_FUNC=$(GRADE_SDC_FUNC) SYNTH_SDC=$(GRADE_SDC_FUNC) \
  GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) GRADE_MARGINS=$(GRADE_MARGINS_FILE) \
  HANDOFF_DIR=$(GRADE_BUILD)/handoff

# PATCHED COPY
# Release 1.2's patches first, then the grade's period and its own RTL patches, each of which names
# the path report of the grade that called for it.
$(GRADE_SRC)/design.json: $(GRADE_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))
	grep -q '"period_ns": $(GRADE_PERIOD_NS)' $(GRADE_SRC)/design.json

grade_sources: $(GRADE_SRC)/design.json

# SYNTHESIS AND LAYOUT
grade_synth: $(GRADE_SRC)/design.json $(TECH_DIR)/tech.tcl
	$(GRADE_MAKE) synth

grade_place: grade_synth
	$(GRADE_MAKE) place

grade_cts: grade_synth
	$(GRADE_MAKE) cts

grade_route: grade_synth
	$(GRADE_MAKE) route

grade_layout: grade_synth
	$(GRADE_MAKE) eco

grade_handoff: grade_layout
	$(GRADE_MAKE) handoff

# EQUIVALENCE
# The grade's synthesis and its placed netlist, scan stitched, each proved against the grade's RTL.
grade_equivalence: grade_synth
	$(GRADE_MAKE) equivalence

grade_equivalence_placed: grade_place
	$(GRADE_MAKE) equivalence_placed PLACED_DB=$(GRADE_PNR)/4_place.odb

# SIGN-OFF GROUPS OF THE GRADE
grade_bench: grade_sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(GRADE)_bench

.PHONY: grade_sources grade_synth grade_place grade_cts grade_route grade_layout grade_handoff \
        grade_equivalence grade_equivalence_placed grade_bench

# TRIAL REPORTS
# Worst paths by group on a saved stage of the grade, timed at SS by the open timer with the
# grade's functional SDC: worst slack, endpoints, failing endpoints and their total, then the worst
# three paths of each group in a report of its own.
GRADE_TRIAL_DIR = $(GRADE_BUILD)/trial
grade_trial_%: $(GRADE_BUILD)/checks/stage_margins/%.spef flow/trial_paths.tcl
	@mkdir -p $(GRADE_TRIAL_DIR)
	STAGE=$* STAGE_DEF=$(GRADE_BUILD)/checks/stage_margins/$*.def STAGE_SPEF=$< CHECK_OUT=$(GRADE_TRIAL_DIR) \
	  SDC_FUNC=$(GRADE_SDC_FUNC) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/trial_paths.tcl \
	  > $(GRADE_TRIAL_DIR)/$*.log 2>&1 || { tail -20 $(GRADE_TRIAL_DIR)/$*.log; exit 1; }
	@cat $(GRADE_TRIAL_DIR)/$*_groups.txt

$(GRADE_BUILD)/checks/stage_margins/%.spef: FORCE
	$(GRADE_MAKE) $@
.PRECIOUS: $(GRADE_BUILD)/checks/stage_margins/%.spef

# PICTURE OF THE GRADE'S ROUTED LAYOUT
runs/layout_$(GRADE).png: $(GRADE_PNR)/7_eco.def flow/report_picture.tcl
	@mkdir -p $(GRADE_BUILD)/pictures
	$(call layout_picture,$<,$(GRADE_BUILD)/pictures)
