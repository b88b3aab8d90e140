# TOOLS
BUILD ?= build
TOP ?= kokanee_txc
THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_HOOKS
ECO_HOOKS = tools/eco_hooks.tcl
SIM = poppy
EQCHECK = eqcheck

include flow/tech/tech.mk

# The router's message that the route stage's summary shows: markers left after the last round
PNR_ROUTE_MESSAGES = DRT-9910

# $(call tool_stamp,FILES,WORDS) rewrites the stamp $@ only when the hash of FILES or WORDS changes.
define tool_stamp
	@mkdir -p $(@D)
	@$(call write_stamp,sha256sum $(1); echo "$(2)")
endef

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_SDC ?= constraints/$(TOP)_func.sdc
FILE_LIST ?= rtl/files.f
SYNTH_SOURCES = $(shell sed -e 's://.*::' -e 's:#.*::' $(FILE_LIST) 2>/dev/null)
SYNTH_INPUTS = $(FILE_LIST) $(SYNTH_SOURCES) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/synth.tcl \
               flow/margins.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl $(GRADE_MARGINS)

$(STAMP_DIR)/synth.sha: $(TECH_DIR)/tech.tcl FORCE
	$(call tool_stamp,$(SYNTH_INPUTS),threads $(THREADS) $(shell $(SYNTH) --version))

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	/usr/bin/time -f "%e s elapsed, %M kB peak, threads $(THREADS)" -o $(SYNTH_DIR)/time.txt \
	  $(SYNTH) tools/synth.tcl $(TOP) $(FILE_LIST) $(SYNTH_SDC) $(SYNTH_DIR) $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/timing.txt
	@cat $(SYNTH_DIR)/cell_count.txt $(SYNTH_DIR)/timing.txt $(SYNTH_DIR)/time.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Synthesis's slack by path group, from its layout estimate, for the stage-margin check
SYNTH_STAGE_SLACK = tools/synth_stage_slack.tcl

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link (build/ may be one) and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/.
EQ_DIR = $(BUILD)/eqcheck
EQ_LISTS = $(TECH_DIR)/lib_lvt_ss.list $(TECH_DIR)/lib_rvt_ss.list $(TECH_DIR)/lib_slvt_ss.list $(TECH_DIR)/lib_macros.list
EQ_LIBS = $(foreach list,$(EQ_LISTS),$(addprefix --lib ,$(shell cat $(list) 2>/dev/null)))
EQ_GOLDEN_X ?= free
EQ_TOOLS = tools/eqcheck.yaml tools/eqcheck_prepare.tcl

# $(call eqcheck_job,DIR,NETLIST,JOB WORDS,REFERENCE WORDS)
define eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(EQ_LIBS) --threads $(THREADS) $(4) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	tclsh tools/eqcheck_prepare.tcl tools/eqcheck.yaml $(1)/job.yaml $(2) $(1)/in/net.v \
	  $(TOP) $(THREADS) $(EQ_GOLDEN_X) $(EQ_LISTS) -- $(3)
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -h 'Verdict\|diagnosis' eqcheck.out | tail -5; exit 1; }
	grep -h 'Verdict' $(1)/eqcheck.out | tee $(1)/verdict.txt
endef

$(STAMP_DIR)/eqcheck_synth.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call tool_stamp,$(SYNTH_DIR)/$(TOP).v $(SYNTH_SOURCES) $(EQ_TOOLS),threads $(THREADS) $(EQ_GOLDEN_X))

$(EQ_DIR)/synth/verdict.txt: $(STAMP_DIR)/eqcheck_synth.sha
	$(call eqcheck_job,$(EQ_DIR)/synth,$(SYNTH_DIR)/$(TOP).v,,)

# The placed netlist has its scan chains stitched: shift is held off and the scan outputs,
# which the RTL ties low, are taken off both designs.
PLACED_DB ?= $(BUILD)/pnr/4_place.odb
EQ_PLACED_JOB = "constants={scan_en: 0}" "ignored_cells=[TAPCELL*, FILLER*, DECAP*]" -remove scan_out

$(EQ_DIR)/placed/$(TOP).v: $(PLACED_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_DB) $@ > $(@D)/export.tcl
	$(PNR) $(@D)/export.tcl > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

$(STAMP_DIR)/eqcheck_placed.sha: $(EQ_DIR)/placed/$(TOP).v $(TECH_DIR)/tech.tcl FORCE
	$(call tool_stamp,$(EQ_DIR)/placed/$(TOP).v $(SYNTH_SOURCES) $(EQ_TOOLS),threads $(THREADS) $(EQ_GOLDEN_X))

$(EQ_DIR)/placed_job/verdict.txt: $(STAMP_DIR)/eqcheck_placed.sha
	$(call eqcheck_job,$(EQ_DIR)/placed_job,$(EQ_DIR)/placed/$(TOP).v,$(EQ_PLACED_JOB),--remove-port scan_out)

equivalence: $(EQ_DIR)/synth/verdict.txt
equivalence_placed: $(EQ_DIR)/placed_job/verdict.txt

# TOOLS PRESENT
tools_present:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQCHECK)); do \
	  command -v $$command > /dev/null || { echo "missing $$command"; exit 1; }; \
	done

.PHONY: synth equivalence equivalence_placed tools_present
