# 32 KB DERIVATIVE: RELEASE 1.4
# Release 1.2 with twice the cache: fourteen SRAMs, an outline and a floorplan of its own. Its
# sources are release 1.2's patched copy with the patches of derivative/32k/ on top, copied under
# the build folder. The whole flow runs on that copy in a build folder of the derivative's own,
# with the released flow's scripts; what it sets differently (SRAM list, macro arrangement,
# orientations, outline, spare cells) enters as a file or parameter whose default is the base's.
DERIVATIVE = 32k
DERIVATIVE_DIR = derivative/$(DERIVATIVE)
DERIVATIVE_BUILD = $(BUILD)/$(DERIVATIVE)
DERIVATIVE_SRC = $(DERIVATIVE_BUILD)/src
DERIVATIVE_PNR = $(DERIVATIVE_BUILD)/pnr
DERIVATIVE_CONFIG = signoff/$(TOP)_$(DERIVATIVE).toml
DERIVATIVE_PATCHES = $(ECO_PATCHES) $(addprefix $(DERIVATIVE_DIR)/,design.patch rtl.patch tb.patch model.patch)
DERIVATIVE_SETS = 256
# Outline frozen at the derivative's RTL freeze: the value that its first synthesis gave at 47 %
# (die width and height, notch width and height, um). Empty computes it again from the netlist.
DERIVATIVE_OUTLINE = 311.040 207.360 124.416 92.880

DERIVATIVE_MAKE = $(MAKE) --no-print-directory \
  BUILD=$(DERIVATIVE_BUILD) TECH_DIR=$(DERIVATIVE_BUILD)/tech TECH_CHANGES=$(DERIVATIVE_DIR)/tech.tcl \
  PNR_DIR=$(DERIVATIVE_PNR) PICTURE_DIR=$(DERIVATIVE_BUILD)/pictures \
  NETLIST=$(DERIVATIVE_BUILD)/synth/$(TOP).v FILE_LIST=$(DERIVATIVE_SRC)/rtl/files.f \
  GRADE_SETTINGS=$(DERIVATIVE_DIR)/settings.tcl FLOORPLAN_MACROS=$(DERIVATIVE_DIR)/macros.tcl \
  OUTLINE="$(DERIVATIVE_OUTLINE)" HANDOFF_DIR=$(DERIVATIVE_BUILD)/handoff

# PATCHED COPY
$(DERIVATIVE_SRC)/design.json: $(DERIVATIVE_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(DERIVATIVE_SRC),$(DERIVATIVE_PATCHES))
	grep -q '"+test=workload +sets=$(DERIVATIVE_SETS)"' $(DERIVATIVE_SRC)/design.json

derivative_sources: $(DERIVATIVE_SRC)/design.json

# SYNTHESIS AND LAYOUT
derivative_synth: $(DERIVATIVE_SRC)/design.json
	$(DERIVATIVE_MAKE) synth

derivative_floorplan: derivative_synth
	$(DERIVATIVE_MAKE) floorplan

derivative_place: derivative_synth
	$(DERIVATIVE_MAKE) place

derivative_cts: derivative_synth
	$(DERIVATIVE_MAKE) cts

derivative_route: derivative_synth
	$(DERIVATIVE_MAKE) route

derivative_layout: derivative_synth
	$(DERIVATIVE_MAKE) eco

derivative_handoff: derivative_layout
	$(DERIVATIVE_MAKE) handoff

# FLOORPLAN CHECK
# The derivative's settings give the check its SRAM list, orientations and arrangement.
derivative_floorplan_check: derivative_place
	$(DERIVATIVE_MAKE) floorplan_check

derivative_floorplan_check_faults: derivative_place
	$(DERIVATIVE_MAKE) floorplan_check_faults FLOORPLAN_FAULTS=tests/cases/floorplan_faults_32k.tcl

# EQUIVALENCE
derivative_equivalence: derivative_synth
	$(DERIVATIVE_MAKE) equivalence

derivative_equivalence_placed: derivative_place
	$(DERIVATIVE_MAKE) equivalence_placed PLACED_DB=$(DERIVATIVE_PNR)/4_place.odb

# START OF THE FROZEN CHECK
# Sign-off holds the derivative's pin order against release 1.2's routed layout, read without release
# 1.2's tag SRAMs, whose views are not the derivative's (derivative/frozen_start.py).
DERIVATIVE_FROZEN_START = $(DERIVATIVE_BUILD)/frozen/release_1_2.def
$(DERIVATIVE_FROZEN_START): $(ECO_DEF) derivative/frozen_start.py
	@mkdir -p $(@D)
	python3 derivative/frozen_start.py $< $@ fakeram7_128x64

# SIGN-OFF GROUPS OF THE DERIVATIVE
derivative_bench: derivative_sources
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(DERIVATIVE)_bench

.PHONY: derivative_sources derivative_synth derivative_floorplan derivative_place derivative_cts \
        derivative_route derivative_layout derivative_handoff derivative_equivalence \
        derivative_equivalence_placed derivative_bench derivative_floorplan_check \
        derivative_floorplan_check_faults derivative_streams derivative_streams_fault

# RELEASE 1.2'S STREAMS
# The bench and model patches only add, so at the default set count every bench run of release 1.2
# must give the same log with them as without. Both benches run on release 1.2's RTL; the bad input
# runs the patched bench at +sets=256, where the walk outlasts release 1.2's.
STREAMS_DIR = $(DERIVATIVE_BUILD)/streams
STREAMS_PATCHES = $(ECO_PATCHES) $(addprefix $(DERIVATIVE_DIR)/,tb.patch model.patch)
streams_bench_files = $(addprefix $(1)/,model/txc_ref_model.sv tb/kokanee_txc_stimulus.sv tb/kokanee_txc_tb.sv)
streams_runs = $$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(ECO_SRC)/design.json | sed 's/.*/"&"/' | tr '\n' ' ')

$(STREAMS_DIR)/src/design.json: $(STREAMS_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(STREAMS_DIR)/src,$(STREAMS_PATCHES))

$(STREAMS_DIR)/reference/V$(TOP)_tb: $(ECO_SRC)/design.json $(MODELS)
	$(call bench_binary,$(ECO_SRC)/rtl/files.f,$(call streams_bench_files,$(ECO_SRC)),$(@D))

$(STREAMS_DIR)/patched/V$(TOP)_tb: $(STREAMS_DIR)/src/design.json $(ECO_SRC)/design.json $(MODELS)
	$(call bench_binary,$(ECO_SRC)/rtl/files.f,$(call streams_bench_files,$(STREAMS_DIR)/src),$(@D))

derivative_streams: $(STREAMS_DIR)/reference/V$(TOP)_tb $(STREAMS_DIR)/patched/V$(TOP)_tb
	eval bash checks/same_streams.sh $^ $(STREAMS_DIR)/runs $(streams_runs)

derivative_streams_fault: $(STREAMS_DIR)/reference/V$(TOP)_tb $(STREAMS_DIR)/patched/V$(TOP)_tb
	if eval bash checks/same_streams.sh $^ $(STREAMS_DIR)/fault $(streams_runs) -- +sets=256 \
	  > $(STREAMS_DIR)/fault.log; then cat $(STREAMS_DIR)/fault.log; echo "same_streams passed its bad input"; exit 1; fi
	grep -E '^FAIL same_streams: 12 of 12 runs differ' $(STREAMS_DIR)/fault.log

# TRIAL REPORTS
# Worst paths by group on a saved stage of the derivative, as for the speed grade.
DERIVATIVE_TRIAL_DIR = $(DERIVATIVE_BUILD)/trial
derivative_trial_%: $(DERIVATIVE_BUILD)/checks/stage_margins/%.spef flow/trial_paths.tcl
	@mkdir -p $(DERIVATIVE_TRIAL_DIR)
	STAGE=$* STAGE_DEF=$(DERIVATIVE_BUILD)/checks/stage_margins/$*.def STAGE_SPEF=$< \
	  CHECK_OUT=$(DERIVATIVE_TRIAL_DIR) TECH_DIR=$(DERIVATIVE_BUILD)/tech SDC_FUNC=$(SDC_FUNC) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/trial_paths.tcl \
	  > $(DERIVATIVE_TRIAL_DIR)/$*.log 2>&1 || { tail -20 $(DERIVATIVE_TRIAL_DIR)/$*.log; exit 1; }
	@cat $(DERIVATIVE_TRIAL_DIR)/$*_groups.txt

$(DERIVATIVE_BUILD)/checks/stage_margins/%.spef: FORCE
	$(DERIVATIVE_MAKE) STAGES=$* $@
.PRECIOUS: $(DERIVATIVE_BUILD)/checks/stage_margins/%.spef

# PICTURE OF THE DERIVATIVE'S LAYOUT
runs/layout_$(DERIVATIVE).png: $(DERIVATIVE_PNR)/7_eco.def flow/report_picture.tcl
	@mkdir -p $(DERIVATIVE_BUILD)/pictures
	$(call layout_picture,$<,$(DERIVATIVE_BUILD)/pictures,$(DERIVATIVE_BUILD)/tech)
