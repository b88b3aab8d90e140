# OWN CHECKS
include tools/checks_tools.mk

CHECK_DIR = $(BUILD)/checks
FAULT_DIR = $(CHECK_DIR)/faults
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/files.f
BENCH_FILES ?= model/txc_ref_model.sv tb/kokanee_txc_stimulus.sv tb/kokanee_txc_tb.sv
SIGNOFF_LAYOUT ?= $(PNR_DIR)/7_eco.gds
FINAL_DB ?= $(basename $(SIGNOFF_LAYOUT)).odb
MODELS = $(wildcard models/*.sv)
BENCH_PERIOD_NS ?= 0.937
# Plusargs that a configuration's design description gives every bench run, for own runs of the bench
BENCH_PLUSARGS ?=
OWN_CHECKS = scan_shift reset_x slvt_share rc_correlation stage_margins timer_agreement power_target decoders8
# $(call own_verdicts,CHECKS) names the verdicts that the check targets write: the RC correlation
# writes one for each half.
own_verdicts = $(patsubst rc_correlation,rc_capacitance rc_sink_delay,$(1))

# Each check writes its verdict, PASS or FAIL with its figure, to $(CHECK_DIR)/NAME.txt, joined from
# the verdicts of its parts in $(CHECK_DIR)/NAME/PART.txt.
# $(call own_check,NAME,SECONDS,LOG,COMMAND) runs one part of a check; its verdict goes beside the log.
own_check = bash checks/run_check.sh $(1) $(2) $(3) "$(4)"

# Each NAME_fault target passes only when the check fails on its bad input from tests/cases.
# $(call fault_check,NAME,SECONDS,COMMAND,EXPECTED) fails unless the check fails and its log shows EXPECTED.
define fault_check
	@if $(call own_check,$(1),$(2),$(FAULT_DIR)/$(1).log,$(3)); then \
	  echo "$(1) passed its bad input"; exit 1; fi
	@grep -q -E '$(4)' $(FAULT_DIR)/$(1).log || { echo "$(1) failed, but not on its bad input"; exit 1; }
	@echo "$(1) fails on its bad input, as it must"
endef

# CELL MODELS
# The kit models its cells in RVT only, so LVT and SLVT copies are renamed at run time, without the
# UDPs that the RVT files already define.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES = $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
CELL_MODELS = $(CHECK_DIR)/cells/asap7_cells.v

$(CELL_MODELS):
	@mkdir -p $(@D)
	cat $(KIT_CELL_FILES) > $@.new
	for flavour in L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_CELL_FILES) >> $@.new; \
	done
	mv $@.new $@

# NETLISTS OF SAVED LAYOUTS
SCAN_DB ?= $(PNR_DIR)/4_place.odb
SCAN_CHAINS ?= $(PNR_DIR)/chains.txt
SCAN_STAGE = $(basename $(notdir $(SCAN_DB)))
SCAN_NETLIST = $(CHECK_DIR)/netlists/$(SCAN_STAGE).v
FINAL_STAGE = $(basename $(notdir $(FINAL_DB)))
FINAL_NETLIST = $(CHECK_DIR)/netlists/$(FINAL_STAGE).v

# LAYOUT STAMPS
# A file made here from a layout file follows that file's content, as the flow's stages do. Each
# layout file has a stamp that holds its hash and is rewritten only when the hash changes. The
# configurations' own checks take their layout files as made (make -o), so without the stamps a
# layout redone under an existing check folder would leave its netlists and stage files as they were.
layout_stamp = $(CHECK_DIR)/stamps/$(1).sha

$(CHECK_DIR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@$(call write_stamp,sha256sum $*)

# The ECO's database lies in a folder of its own, so each netlist names its database.
define layout_netlist
$(CHECK_DIR)/netlists/$(basename $(notdir $(1))).v: $(1) $(call layout_stamp,$(1))
	@mkdir -p $$(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ > $$(@D)/$$(basename $$(@F)).tcl
	$$(PNR) $$(@D)/$$(basename $$(@F)).tcl > $$(@D)/$$(basename $$(@F)).log 2>&1 || { tail -20 $$(@D)/$$(basename $$(@F)).log; exit 1; }
endef
$(foreach db,$(sort $(SCAN_DB) $(FINAL_DB)),$(eval $(call layout_netlist,$(db))))

# SCAN SHIFT
# The stitched netlist shifts two patterns through all sixteen chains, SCAN_DB being the placed or
# the final layout.
SCAN_ARGUMENTS = $(CHECK_DIR)/scan_shift/chains.f
SCAN_BROKEN = $(FAULT_DIR)/scan_shift/$(SCAN_STAGE).v
SCAN_FAULT = ^chain 5: .* [1-9][0-9]* wrong

$(SCAN_ARGUMENTS): $(SCAN_CHAINS) $(call layout_stamp,$(SCAN_CHAINS))
	@mkdir -p $(@D)
	awk '$$1 == "chain" { print "+length" $$2 "=" $$5 }' $< > $@
	test $$(wc -l < $@) -eq 16

scan_shift: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_ARGUMENTS)
	@rm -f $(CHECK_DIR)/scan_shift.txt $(CHECK_DIR)/scan_shift/*.txt
	-@$(call own_check,scan_shift,600,$(CHECK_DIR)/scan_shift/$(SCAN_STAGE).log,$(call sim_netlist,scan_shift_tb,\
	  $(CELL_MODELS) $(MODELS) $(SCAN_NETLIST) checks/scan_shift_tb.sv -f $(SCAN_ARGUMENTS)))
	@bash checks/verdict.sh $(CHECK_DIR) scan_shift $(SCAN_STAGE)

$(SCAN_BROKEN): $(SCAN_DB) $(SCAN_CHAINS) $(call layout_stamp,$(SCAN_DB)) $(call layout_stamp,$(SCAN_CHAINS)) \
                tests/cases/scan_chain_break.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(SCAN_DB) CHECK_CHAINS=$(SCAN_CHAINS) CHECK_NETLIST=$@ $(PNR) tests/cases/scan_chain_break.tcl \
	  > $(@D)/break.log 2>&1 || { tail -20 $(@D)/break.log; exit 1; }

scan_shift_fault: $(CELL_MODELS) $(SCAN_BROKEN) $(SCAN_ARGUMENTS)
	$(call fault_check,scan_shift,600,$(call sim_netlist,scan_shift_tb,\
	  $(CELL_MODELS) $(MODELS) $(SCAN_BROKEN) checks/scan_shift_tb.sv -f $(SCAN_ARGUMENTS)),$(SCAN_FAULT))

# RESET TO KNOWN OUTPUTS
# The RTL instantiates the kit's clock gate, so both runs read the cell models.
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
RESET_X_COPY = $(FAULT_DIR)/reset_x
RESET_X_FAULT = ^FAIL reset_x: unknown control outputs

# With no period given the bench keeps the 1 ns clock that the base and the ECO were signed with.
RESET_X_PERIOD_NS ?=
RESET_X_CLOCK = $(if $(RESET_X_PERIOD_NS),+period_ns=$(RESET_X_PERIOD_NS))

reset_x: $(CELL_MODELS) $(SYNTH_NETLIST)
	@rm -f $(CHECK_DIR)/reset_x.txt $(CHECK_DIR)/reset_x/*.txt
	-@$(call own_check,reset_x,300,$(CHECK_DIR)/reset_x/rtl.log,$(call sim_rtl,reset_x_tb,\
	  -f $(RTL_FILES) $(CELL_MODELS) $(MODELS) checks/reset_x_tb.sv $(RESET_X_CLOCK)))
	-@$(call own_check,reset_x,300,$(CHECK_DIR)/reset_x/synth.log,$(call sim_netlist,reset_x_tb,\
	  $(CELL_MODELS) $(MODELS) $(SYNTH_NETLIST) checks/reset_x_tb.sv $(RESET_X_CLOCK)))
	@bash checks/verdict.sh $(CHECK_DIR) reset_x rtl synth

# The list may name the sources from the root or by full path, so each moves by its rtl/ folder.
reset_x_fault: $(CELL_MODELS)
	rm -rf $(RESET_X_COPY) && mkdir -p $(RESET_X_COPY)
	cp -r $(RTL_DIR) $(RESET_X_COPY)/rtl
	patch -p1 -s -d $(RESET_X_COPY) < tests/cases/reset_x_skid.patch
	sed 's:^\(.*/\)\{0,1\}rtl/:$(RESET_X_COPY)/rtl/:' $(RTL_FILES) > $(RESET_X_COPY)/files.f
	$(call fault_check,reset_x,300,$(call sim_rtl,reset_x_tb,\
	  -f $(RESET_X_COPY)/files.f $(CELL_MODELS) $(MODELS) checks/reset_x_tb.sv $(RESET_X_CLOCK)),$(RESET_X_FAULT))

# SLVT SHARE
SLVT_LIMIT = 25
SLVT_FAULT = ^FAIL slvt_share: .* 37.5 %

slvt_share: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	@rm -f $(CHECK_DIR)/slvt_share.txt $(CHECK_DIR)/slvt_share/*.txt
	-@$(call own_check,slvt_share,120,$(CHECK_DIR)/slvt_share/synth.log,tclsh checks/slvt_share.tcl $(SYNTH_NETLIST) $(SLVT_LIMIT))
	-@$(call own_check,slvt_share,120,$(CHECK_DIR)/slvt_share/$(FINAL_STAGE).log,tclsh checks/slvt_share.tcl $(FINAL_NETLIST) $(SLVT_LIMIT))
	@bash checks/verdict.sh $(CHECK_DIR) slvt_share synth $(FINAL_STAGE)

slvt_share_fault:
	$(call fault_check,slvt_share,120,tclsh checks/slvt_share.tcl tests/cases/slvt_heavy.v $(SLVT_LIMIT),$(SLVT_FAULT))

# RC CORRELATION
# The fitted wire values estimate each routed signal net from its global route, against the
# extraction of its routed metal with the kit's rules, or against sign-off's SPEF when
# RC_REFERENCE names it. Net capacitance counts the load pins, as the driver sees them. The two
# halves are checks of their own, rc_capacitance and rc_sink_delay, judged on one extraction, so
# that a pending row of one excuses nothing of the other.
RC_DB ?= $(FINAL_DB)
RC_TABLE ?= $(TECH_DIR)/rc.tcl
RC_REFERENCE ?=
RC_STAGE = $(basename $(notdir $(RC_DB)))
RC_OUT = $(CHECK_DIR)/rc_correlation/$(RC_STAGE)
RC_FAULT = ^FAIL rc_capacitance: capacitance .*bias \+([4-9][0-9]|[1-9][0-9]{2,})\.

# $(call rc_extract,OUT,TABLE) estimates and extracts RC_DB into OUT; $(call rc_compare,HALF,OUT)
# judges one half; $(call rc_run,OUT,TABLE,HALF) does both.
rc_extract = mkdir -p $(1) && CHECK_DB=$(RC_DB) CHECK_OUT=$(1) RC_TABLE=$(2) timeout 1200 $(PNR) checks/rc_correlation.tcl \
  > $(1)/parasitics.log 2>&1
rc_compare = python3 checks/rc_correlation.py --judge $(1) $(2)/nets.txt $(2)/pins.txt $(2)/global_route.spef \
  $(2)/placement.spef $(or $(RC_REFERENCE),$(2)/extracted.spef)
rc_run = $(call rc_extract,$(1),$(2)) && $(call rc_compare,$(3),$(1))

# A failed extraction leaves both halves without their inputs, and each then fails.
rc_correlation: $(RC_DB) $(RC_TABLE)
	@rm -rf $(RC_OUT) $(CHECK_DIR)/rc_capacitance.txt $(CHECK_DIR)/rc_sink_delay.txt \
	  $(CHECK_DIR)/rc_capacitance/*.txt $(CHECK_DIR)/rc_sink_delay/*.txt
	-@$(call rc_extract,$(RC_OUT),$(RC_TABLE)) || tail -n 5 $(RC_OUT)/parasitics.log
	-@$(call own_check,rc_capacitance,300,$(CHECK_DIR)/rc_capacitance/$(RC_STAGE).log,$(call rc_compare,capacitance,$(RC_OUT)))
	-@$(call own_check,rc_sink_delay,300,$(CHECK_DIR)/rc_sink_delay/$(RC_STAGE).log,$(call rc_compare,delay,$(RC_OUT)))
	@bash checks/verdict.sh $(CHECK_DIR) rc_capacitance $(RC_STAGE); status=$$?; \
	  bash checks/verdict.sh $(CHECK_DIR) rc_sink_delay $(RC_STAGE) && exit $$status

rc_correlation_fault: $(RC_DB) $(RC_TABLE)
	$(call fault_check,rc_capacitance,1200,$(call rc_run,$(FAULT_DIR)/rc_correlation,tests/cases/rc_capacitance_doubled.tcl,capacitance),$(RC_FAULT))

# STAGE MARGINS
# Each saved stage is timed alike by sign-off's timer at the slow corner in the functional mode, on
# the parasitics that the stage itself went by, which the router writes beside the stage's DEF.
# Synthesis comes first, with the slack of its own layout estimate (wires by fan-out, a modelled
# clock tree and the buffers left to layout), which is what it closed against. The
# router's own timer derates the clock latency of a port delay's reference pin early at one end of
# a path and late at the other, and no setting of it removes that. The routed database keeps the
# repaired global routes as guides, so it stands for the global route too. Sign-off is timed the
# same way on the DEF and slow-corner SPEF that it wrote, and its report must agree to 1 ps. Every
# stage gives the worst slack of each path group (reg2reg, in2reg, reg2out and in2out) and of the
# whole block, and each is judged against the margin that the stage carried.
SYNTH_ESTIMATE ?= $(dir $(NETLIST))estimate.txt
STAGE_DB_placement ?= $(PNR_DIR)/4_place.odb
STAGE_DB_clock_tree ?= $(PNR_DIR)/5_cts.odb
STAGE_DB_global_route ?= $(PNR_DIR)/6_final.odb
STAGE_DB_detailed_route ?= $(FINAL_DB)
STAGES ?= synthesis placement clock_tree global_route detailed_route
LAYOUT_STAGES = $(filter-out synthesis,$(STAGES))
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
SIGNOFF_DEF ?= $(SIGNOFF_OUT)/layout/final.def
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
STAGE_DIR = $(CHECK_DIR)/stage_margins

STAGE_INPUTS = $(foreach stage,$(LAYOUT_STAGES),$(STAGE_DB_$(stage)) $(call layout_stamp,$(STAGE_DB_$(stage)))) $(TECH_DIR)/rc.tcl \
               checks/stage_parasitics.tcl checks/load_db.tcl
SLACK_INPUTS = $(SDC_FUNC) $(TECH_DIR)/tech.tcl checks/stage_slack.tcl checks/read_stage.tcl flow/clock_gate_model.tcl flow/settings.tcl

# Each stage's rule is stated by name, so that it stands before any pattern of another folder.
$(foreach stage,$(LAYOUT_STAGES),$(STAGE_DIR)/$(stage).spef): $(STAGE_DIR)/%.spef: $(STAGE_INPUTS)
	@mkdir -p $(@D)
	STAGE=$* CHECK_DB=$(STAGE_DB_$*) CHECK_OUT=$(@D) $(PNR) checks/stage_parasitics.tcl > $(@D)/$*_parasitics.log 2>&1 \
	  || { tail -20 $(@D)/$*_parasitics.log; exit 1; }

# $(call stage_slack,STAGE,DEF,SPEF) writes the stage's rows, a path group and its slack a line.
define stage_slack
	@mkdir -p $(@D)
	STAGE=$(1) STAGE_DEF=$(2) STAGE_SPEF=$(3) CHECK_OUT=$(@D) SDC_FUNC=$(SDC_FUNC) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/stage_slack.tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
	awk '$$1 == "stage_slack:" { print $$2, $$3, $$4 }' $(@D)/$(1).log > $@
	test -s $@
endef

$(STAGE_DIR)/%.slack: $(STAGE_DIR)/%.spef $(SLACK_INPUTS)
	$(call stage_slack,$*,$(@D)/$*.def,$<)

$(STAGE_DIR)/synthesis.slack: $(NETLIST) $(SYNTH_STAGE_SLACK) flow/margins.tcl
	@mkdir -p $(@D)
	tclsh $(SYNTH_STAGE_SLACK) $(SYNTH_ESTIMATE) $(TOP) > $(@D)/synthesis.log 2>&1 || { cat $(@D)/synthesis.log; exit 1; }
	awk '$$1 == "stage_slack:" { print $$2, $$3, $$4 }' $(@D)/synthesis.log > $@
	test -s $@

$(STAGE_DIR)/signoff.slack: $(SIGNOFF_DEF) $(SIGNOFF_SPEF) $(SLACK_INPUTS)
	$(call stage_slack,signoff,$(SIGNOFF_DEF),$(SIGNOFF_SPEF))

stage_margins: $(foreach stage,$(STAGES) signoff,$(STAGE_DIR)/$(stage).slack)
	@rm -f $(CHECK_DIR)/stage_margins.txt $(STAGE_DIR)/*.txt
	cat $^ > $(STAGE_DIR)/stages.txt
	-@$(call own_check,stage_margins,60,$(STAGE_DIR)/losses.log,\
	  tclsh checks/stage_margins.tcl $(STAGE_DIR)/stages.txt $(SIGNOFF_REPORT) '$(STAGES)')
	@bash checks/verdict.sh $(CHECK_DIR) stage_margins losses

# Bad tables: register paths over their margin while the block's worst slack is not, an unreadable
# row, paths that no group took, and register paths that lose more than synthesis's margin at
# placement. With the ECO as a stage, its table loses too much after the detailed route.
STAGE_FAULT_loss = ^FAIL stage_margins: reg2reg global_route to detailed_route .* over$$
STAGE_FAULT_unreadable = ^FAIL stage_margins: unreadable line
STAGE_FAULT_ungrouped = ^FAIL stage_margins: paths in no group: clock_tree clk
STAGE_FAULT_eco_loss = ^FAIL stage_margins: reg2reg detailed_route to eco lost 14.0 ps of 10, 4.0 ps over$$
STAGE_FAULT_synthesis_loss = ^FAIL stage_margins: reg2reg synthesis to placement lost 96.0 ps of 80, 16.0 ps over$$
STAGE_FAULTS ?= loss unreadable ungrouped synthesis_loss
stage_fault = $(call fault_check,stage_margins,60,\
  tclsh checks/stage_margins.tcl tests/cases/stage_margins_$(1).txt '' '$(STAGES)',$(STAGE_FAULT_$(1)))

stage_margins_fault: $(addprefix stage_margins_fault_,$(STAGE_FAULTS))

stage_margins_fault_%:
	$(call stage_fault,$*)

.PRECIOUS: $(STAGE_DIR)/%.spef

# EIGHT DECODERS
# A copy of the top with eight decoders by default, since the testbench sets no parameter.
DECODERS8_DIR = $(CHECK_DIR)/decoders8
DECODERS8_BENCH = $(DECODERS8_DIR)/obj/Vkokanee_txc_tb
DECODERS8_TESTS ?= latency workload
RTL_SOURCES = $(shell cat $(RTL_FILES) 2>/dev/null)
DECODERS8_FAULT = with 16 decoders: exit code [0-9]+, BENCH FAIL

$(DECODERS8_DIR)/files.f: $(RTL_FILES) $(RTL_DIR)/$(TOP).sv
	@mkdir -p $(@D)
	sed 's/parameter int DECODERS = 16/parameter int DECODERS = 8/' $(RTL_DIR)/$(TOP).sv > $(@D)/$(TOP).sv
	grep -q 'parameter int DECODERS = 8' $(@D)/$(TOP).sv
	sed 's:^\(.*/\)\{0,1\}rtl/$(TOP).sv$$:$(@D)/$(TOP).sv:' $(RTL_FILES) > $@
	grep -q -x '$(@D)/$(TOP).sv' $@
	{ echo read_slang --top $(TOP) $$(cat $@) checks/clock_gate_cell.sv $(MODELS); \
	  echo hierarchy -check -top $(TOP); } > $(@D)/elaborate.ys

$(DECODERS8_BENCH): $(DECODERS8_DIR)/files.f $(RTL_SOURCES) $(MODELS) $(BENCH_FILES) checks/clock_gate_cell.sv
	verilator --binary --timing -Wno-fatal -j $(THREADS) --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(TOP)_tb -Mdir $(DECODERS8_DIR)/obj -f $(DECODERS8_DIR)/files.f checks/clock_gate_cell.sv \
	  $(MODELS) $(BENCH_FILES) > $(DECODERS8_DIR)/build.log 2>&1 || { tail -20 $(DECODERS8_DIR)/build.log; exit 1; }

decoders8: $(DECODERS8_BENCH)
	@rm -f $(CHECK_DIR)/decoders8.txt $(CHECK_DIR)/decoders8/*.txt
	-@$(call own_check,decoders8,120,$(DECODERS8_DIR)/elaboration.log,\
	  yosys -q -s $(DECODERS8_DIR)/elaborate.ys && echo PASS decoders8: elaborated with eight decoders)
	-@$(call own_check,decoders8,300,$(DECODERS8_DIR)/bench.log,bash checks/decoders8.sh --period $(BENCH_PERIOD_NS) \
	  $(addprefix --plusarg ,$(BENCH_PLUSARGS)) $(DECODERS8_BENCH) 8 $(DECODERS8_DIR) $(DECODERS8_TESTS))
	@bash checks/verdict.sh $(CHECK_DIR) decoders8 elaboration bench

decoders8_fault: $(DECODERS8_BENCH)
	$(call fault_check,decoders8,300,bash checks/decoders8.sh --period $(BENCH_PERIOD_NS) \
	  $(addprefix --plusarg ,$(BENCH_PLUSARGS)) $(DECODERS8_BENCH) 16 $(FAULT_DIR)/decoders8 $(DECODERS8_TESTS),$(DECODERS8_FAULT))

# CAPACITY
# A working set of 1,536 blocks, spread evenly over banks and sets and read twice, must miss nothing
# on its second visit (Kokanee-TXC specification, section Release 1.4: the 32 KB derivative, Bench,
# model and capacity case). The bad input is release 1.2, which holds 1,024 blocks, at its own 128
# sets with the same bench.
CAPACITY_DIR = $(CHECK_DIR)/capacity
CAPACITY_SETS ?= 128
CAPACITY_FAULT_RTL ?= $(ECO_SRC)/rtl/files.f
CAPACITY_FAULT = ^FAIL capacity: [1-9][0-9]* misses in the second visit

# $(call bench_binary,FILE LIST,BENCH FILES,FOLDER) builds the bench on the RTL of FILE LIST in FOLDER.
define bench_binary
	@mkdir -p $(3)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(TOP)_tb -Mdir $(3) -f $(1) checks/clock_gate_cell.sv $(MODELS) $(2) \
	  > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef

$(CAPACITY_DIR)/obj/V$(TOP)_tb: $(RTL_FILES) $(RTL_SOURCES) $(MODELS) $(BENCH_FILES) checks/clock_gate_cell.sv
	$(call bench_binary,$(RTL_FILES),$(BENCH_FILES),$(@D))

$(FAULT_DIR)/capacity/obj/V$(TOP)_tb: $(CAPACITY_FAULT_RTL) $(MODELS) $(BENCH_FILES) checks/clock_gate_cell.sv
	$(call bench_binary,$(CAPACITY_FAULT_RTL),$(BENCH_FILES),$(@D))

capacity: $(CAPACITY_DIR)/obj/V$(TOP)_tb
	@rm -f $(CHECK_DIR)/capacity.txt $(CAPACITY_DIR)/*.txt
	-@$(call own_check,capacity,360,$(CAPACITY_DIR)/bench.log,bash checks/capacity.sh --period $(BENCH_PERIOD_NS) \
	  $< $(CAPACITY_SETS) $(CAPACITY_DIR))
	@bash checks/verdict.sh $(CHECK_DIR) capacity bench

capacity_fault: $(FAULT_DIR)/capacity/obj/V$(TOP)_tb
	$(call fault_check,capacity,360,bash checks/capacity.sh --period $(BENCH_PERIOD_NS) $< 128 \
	  $(FAULT_DIR)/capacity,$(CAPACITY_FAULT))

.PHONY: capacity capacity_fault

# SUMMARY OF THE OWN CHECKS
# Its bad inputs (checks/own_summary_faults.sh): a capacitance miss, which no pending row may excuse,
# and a power figure that no power_target row states; stage-margin verdicts that name a loss beside
# the one that the row states; and, from each configuration's own stage_margins row, its stated
# losses with one more. Read with the project's pending list, each must fail, while the stated
# losses alone must pass.
own_summary_fault:
	@mkdir -p $(FAULT_DIR)
	bash checks/own_summary_faults.sh signoff/pending $(FAULT_DIR)/own_summary

# ALL OWN CHECKS
# The base adds the changed-code checks of the fill buffer's mend since release 1.4.
BASE_OWN_CHECKS = $(OWN_CHECKS) changed_coverage changed_mutants
own_checks: $(BASE_OWN_CHECKS)
own_faults: $(addsuffix _fault,$(OWN_CHECKS)) own_summary_fault

# SIGN-OFF
# Rebuilds every stage to the GDS, signs the base, then the release 1.2 ECO, then the 1.2 GHz grade
# of release 1.3, and fails if any fails. Each runs sign-off and every own check on its final layout,
# and lists the own checks in build/signoff/own_checks.txt, bc1_rgb_own_checks.txt and
# 1200_own_checks.txt. An own check that fails must have a row in signoff/pending, as sign-off's own
# misses do, under the check's name for the base and under CONFIGURATION.NAME for the others
# (kokanee_txc_bc1_rgb.NAME, kokanee_txc_1200.NAME). The kit has one set of extraction rules, so the
# SPEF of any corner of sign-off serves the RC correlation. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_FLAGS ?=

# One sign-off run goes at a time, as each takes most of the machine's memory, while the later
# layouts and the earlier configurations' own checks run beside them.
signoff:
	$(MAKE) --no-print-directory -k -j4 signoff_base signoff_bc1_rgb signoff_1200 signoff_32k

signoff_base_run: $(SIGNOFF_LAYOUT)
	@mkdir -p $(BUILD)/signoff
	rm -f $(CHECK_DIR)/*.txt
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff/full.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/full.exit; tail -n 1 $(BUILD)/signoff/full.log

signoff_base: signoff_base_run
	-$(MAKE) -k $(BASE_OWN_CHECKS) SCAN_DB=$(FINAL_DB) RC_REFERENCE=$$(ls $(SIGNOFF_OUT)/parasitics/*.spef 2>/dev/null | head -n 1)
	bash checks/own_summary.sh $(CHECK_DIR) signoff/pending $(call own_verdicts,$(BASE_OWN_CHECKS)) > $(BUILD)/signoff/own_checks.txt; \
	  status=$$?; cat $(BUILD)/signoff/own_checks.txt; \
	  test "$$(cat $(BUILD)/signoff/full.exit)" = 0 || { echo "sign-off failed: $(BUILD)/signoff/full.log"; status=1; }; \
	  exit $$status

# THE ECO'S OWN CHECKS
# The ECO's checks run in a make of their own on the patched copy and the ECO's layout, with the
# base's stages before the ECO's. Scan shift, the SLVT share and the RC correlation read the ECO's
# database alone.
ECO_CONFIG_NAME = $(basename $(notdir $(ECO_CONFIG)))
ECO_SIGNOFF_OUT = $(BUILD)/signoff/bc1_rgb
ECO_OWN_CHECKS = $(OWN_CHECKS) changed_coverage changed_mutants
ECO_FAULTS = scan_shift_fault reset_x_fault decoders8_fault stage_margins_fault changed_coverage_fault changed_mutants_fault
eco_bench_files = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(ECO_SRC)/design.json)

# $(call eco_checks,CHECK FOLDER,SIGN-OFF FOLDER) gives the settings of a make run in the ECO's context.
eco_checks = CHECK_DIR=$(1) RTL_DIR=$(ECO_SRC)/rtl BENCH_FILES="$(eco_bench_files)" SYNTH_NETLIST=$(ECO_SYNTH) \
  SCAN_DB=$(ECO_DB) SCAN_CHAINS=$(ECO_CHAINS) FINAL_DB=$(ECO_DB) SIGNOFF_OUT=$(2) \
  STAGES="$(STAGES) eco" STAGE_DB_detailed_route=$(FINAL_DB) STAGE_DB_eco=$(ECO_DB) STAGE_FAULTS=eco_loss \
  AGREEMENT_STAGES="$(AGREEMENT_STAGES) eco" DECODERS8_TESTS="latency workload bc1_mode" \
  CHANGED_PATCH=$(ECO_RTL_PATCH) CHANGED_SOURCE=$(ECO_SRC)
ECO_RTL_PATCH = $(filter %/rtl.patch,$(ECO_PATCHES))

# $(call config_run,CONFIGURATION,SIGN-OFF FOLDER,NAME,CHECK FOLDER) signs a configuration other than the
# base, with its log and exit code as build/signoff/NAME.log and NAME.exit, and SIGNOFF_FLAGS_NAME as
# its flags. From the derivative's signing run on, --record writes its rows as well.
SIGNOFF_FLAGS_bc1_rgb = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1200 = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_32k = $(SIGNOFF_FLAGS)
define config_run
	@mkdir -p $(BUILD)/signoff
	rm -f $(4)/*.txt
	signoff run $(1) $(SIGNOFF_FLAGS_$(3)) --out $(2) > $(BUILD)/signoff/$(3).log 2>&1; \
	  echo $$? > $(BUILD)/signoff/$(3).exit; tail -n 1 $(BUILD)/signoff/$(3).log
endef

# $(call config_summary,CONFIGURATION NAME,NAME,CHECK FOLDER,CHECKS) lists its own checks in
# build/signoff/NAME_own_checks.txt, and fails if sign-off failed or a failed check has no pending row.
define config_summary
	bash checks/own_summary.sh --config $(1) $(3) signoff/pending $(call own_verdicts,$(4)) \
	  > $(BUILD)/signoff/$(2)_own_checks.txt; \
	  status=$$?; cat $(BUILD)/signoff/$(2)_own_checks.txt; \
	  test "$$(cat $(BUILD)/signoff/$(2).exit)" = 0 || { echo "sign-off failed: $(BUILD)/signoff/$(2).log"; status=1; }; \
	  exit $$status
endef

signoff_bc1_rgb_run: eco_sources eco_layout | signoff_base_run
	$(call config_run,$(ECO_CONFIG),$(ECO_SIGNOFF_OUT),bc1_rgb,$(ECO_BUILD)/checks)

signoff_bc1_rgb: signoff_bc1_rgb_run
	-$(MAKE) --no-print-directory eco_own_checks
	$(call config_summary,$(ECO_CONFIG_NAME),bc1_rgb,$(ECO_BUILD)/checks,$(ECO_OWN_CHECKS))

eco_own_checks: eco_sources eco_layout
	$(MAKE) -k $(ECO_OWN_CHECKS) $(call eco_checks,$(ECO_BUILD)/checks,$(ECO_SIGNOFF_OUT)) \
	  RC_REFERENCE=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/*.spef 2>/dev/null | head -n 1)

eco_own_faults: eco_sources eco_layout
	$(MAKE) -k $(ECO_FAULTS) $(call eco_checks,$(ECO_BUILD)/checks,$(ECO_SIGNOFF_OUT))

# THE GRADE'S OWN CHECKS
# The grade's checks run in a make of their own on the grade's copy, its synthesis and its layout,
# whose stages are its own. Every simulation runs at the grade's period. The grade adds no RTL, so
# its changed lines against release 1.1 are those of release 1.2's RTL patch, at the same line
# numbers in the grade's copy.
GRADE_CONFIG_NAME = $(basename $(notdir $(GRADE_CONFIG)))
GRADE_SIGNOFF_OUT = $(BUILD)/signoff/$(GRADE)
GRADE_OWN_CHECKS = $(ECO_OWN_CHECKS)
GRADE_FAULTS = $(ECO_FAULTS) power_target_fault
grade_bench_files = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(GRADE_SRC)/design.json)

# Power aim of the grade at TT on the workload: 98.9 mW at 0.833 ns, or 82.4 pJ a cycle (Kokanee-TXC
# specification, section Release 1.3: the 1.2 GHz speed grade, Energy aim). The bad input is
# release 1.0's figure at the grade's clock, 88.2 mW x 0.937 / 0.833.
GRADE_POWER_MW = 98.9
GRADE_POWER_FAULT_REPORT = tests/cases/power_target_1200_report.json

# $(call grade_checks,CHECK FOLDER,SIGN-OFF FOLDER) gives the settings of a make run in the grade's
# context. Folders and constraints that the top make exports are named again. That make must not
# remake the grade's layout or the technology set-up, since with PNR_DIR on the grade's folder the
# flow's rules would lay the grade out again whenever its thread count differs from the layout's.
# grade_layout builds them in the grade's own make.
GRADE_KEPT = $(GRADE_BUILD)/synth/$(TOP).v $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl \
  $(addprefix $(GRADE_PNR)/,4_place.odb 5_cts.odb 6_final.odb 7_eco.odb 7_eco.def 7_eco.gds chains.txt)
grade_checks = $(addprefix -o ,$(GRADE_KEPT)) \
  CHECK_DIR=$(1) PNR_DIR=$(GRADE_PNR) NETLIST=$(GRADE_BUILD)/synth/$(TOP).v \
  RTL_DIR=$(GRADE_SRC)/rtl BENCH_FILES="$(grade_bench_files)" SYNTH_NETLIST=$(GRADE_BUILD)/synth/$(TOP).v \
  SCAN_DB=$(GRADE_PNR)/7_eco.odb SCAN_CHAINS=$(GRADE_PNR)/chains.txt FINAL_DB=$(GRADE_PNR)/7_eco.odb \
  SIGNOFF_OUT=$(2) SDC_FUNC=$(GRADE_SDC_FUNC) GRADE_MARGINS=$(GRADE_MARGINS_FILE) STAGES="$(STAGES)" \
  DECODERS8_TESTS="latency workload bc1_mode" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
  RESET_X_PERIOD_NS=$(GRADE_PERIOD_NS) POWER_TARGET_MW=$(GRADE_POWER_MW) \
  POWER_FAULT_REPORT=$(GRADE_POWER_FAULT_REPORT) CHANGED_PATCH=$(ECO_RTL_PATCH) \
  CHANGED_SOURCE=$(GRADE_SRC) CHANGED_UNCOVERED="$(GRADE_RTL_PATCHES)"

signoff_1200_run: grade_sources grade_layout | signoff_bc1_rgb_run
	$(call config_run,$(GRADE_CONFIG),$(GRADE_SIGNOFF_OUT),$(GRADE),$(GRADE_BUILD)/checks)

signoff_1200: signoff_1200_run
	-$(MAKE) --no-print-directory grade_own_checks
	$(call config_summary,$(GRADE_CONFIG_NAME),$(GRADE),$(GRADE_BUILD)/checks,$(GRADE_OWN_CHECKS))

grade_own_checks: grade_sources grade_layout
	$(MAKE) -k $(GRADE_OWN_CHECKS) $(call grade_checks,$(GRADE_BUILD)/checks,$(GRADE_SIGNOFF_OUT)) \
	  RC_REFERENCE=$$(ls $(GRADE_SIGNOFF_OUT)/parasitics/*.spef 2>/dev/null | head -n 1)

grade_own_faults: grade_sources grade_layout
	$(MAKE) -k $(GRADE_FAULTS) $(call grade_checks,$(GRADE_BUILD)/checks,$(GRADE_SIGNOFF_OUT))

# THE DERIVATIVE'S OWN CHECKS
# The derivative's checks run in a make of their own on its copy, its technology set-up, its
# synthesis and its layout. Every bench run gets +sets=256. Its changed lines are those of its own
# RTL patch, applied last to the copy, so their line numbers are the copy's.
DERIVATIVE_CONFIG_NAME = $(basename $(notdir $(DERIVATIVE_CONFIG)))
DERIVATIVE_SIGNOFF_OUT = $(BUILD)/signoff/$(DERIVATIVE)
DERIVATIVE_OWN_CHECKS = $(ECO_OWN_CHECKS) capacity spare_cells
DERIVATIVE_FAULTS = $(ECO_FAULTS) power_target_fault capacity_fault spare_cells_fault
derivative_bench_files = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(DERIVATIVE_SRC)/design.json)

# Power aim of the derivative at TT on the workload: 98.0 mW (Kokanee-TXC specification, section
# Release 1.4: the 32 KB derivative, SRAM power and power aim). The bad input is release 1.0's
# figure with what the derivative adds, 88.2 + 4 x 3.05 + 2.0 mW.
DERIVATIVE_POWER_MW = 98.0
DERIVATIVE_POWER_FAULT_REPORT = tests/cases/power_target_32k_report.json

# $(call derivative_checks,CHECK FOLDER,SIGN-OFF FOLDER) gives the settings of a make run in the
# derivative's context. As for the grade, that make must not lay the derivative out again or remake
# its technology set-up; derivative_layout builds them in the derivative's own make.
DERIVATIVE_TECH = $(DERIVATIVE_BUILD)/tech
DERIVATIVE_KEPT = $(DERIVATIVE_BUILD)/synth/$(TOP).v $(DERIVATIVE_TECH)/tech.tcl $(DERIVATIVE_TECH)/rc.tcl \
  $(addprefix $(DERIVATIVE_PNR)/,4_place.odb 5_cts.odb 6_final.odb 7_eco.odb 7_eco.def 7_eco.gds chains.txt)
derivative_checks = $(addprefix -o ,$(DERIVATIVE_KEPT)) \
  CHECK_DIR=$(1) PNR_DIR=$(DERIVATIVE_PNR) TECH_DIR=$(DERIVATIVE_TECH) NETLIST=$(DERIVATIVE_BUILD)/synth/$(TOP).v \
  GRADE_SETTINGS=$(DERIVATIVE_DIR)/settings.tcl FLOORPLAN_MACROS=$(DERIVATIVE_DIR)/macros.tcl \
  OUTLINE="$(DERIVATIVE_OUTLINE)" \
  RTL_DIR=$(DERIVATIVE_SRC)/rtl BENCH_FILES="$(derivative_bench_files)" SYNTH_NETLIST=$(DERIVATIVE_BUILD)/synth/$(TOP).v \
  SCAN_DB=$(DERIVATIVE_PNR)/7_eco.odb SCAN_CHAINS=$(DERIVATIVE_PNR)/chains.txt FINAL_DB=$(DERIVATIVE_PNR)/7_eco.odb \
  SIGNOFF_OUT=$(2) STAGES="$(STAGES)" DECODERS8_TESTS="latency workload bc1_mode" \
  BENCH_PLUSARGS=+sets=$(DERIVATIVE_SETS) POWER_TARGET_MW=$(DERIVATIVE_POWER_MW) \
  POWER_FAULT_REPORT=$(DERIVATIVE_POWER_FAULT_REPORT) CHANGED_PATCH=$(DERIVATIVE_DIR)/rtl.patch CHANGED_CHECKERS=$(DERIVATIVE_DIR)/data_bank_check.sv \
  CHANGED_SOURCE=$(DERIVATIVE_SRC) CAPACITY_SETS=$(DERIVATIVE_SETS) \
  SPARE_DEF=$(DERIVATIVE_PNR)/7_eco.def SPARE_CHAINS=$(DERIVATIVE_PNR)/chains.txt

signoff_32k_run: derivative_sources derivative_layout $(DERIVATIVE_FROZEN_START) | signoff_1200_run
	$(call config_run,$(DERIVATIVE_CONFIG),$(DERIVATIVE_SIGNOFF_OUT),$(DERIVATIVE),$(DERIVATIVE_BUILD)/checks)

signoff_32k: signoff_32k_run
	-$(MAKE) --no-print-directory derivative_own_checks
	-$(MAKE) --no-print-directory -k derivative_placed_checks
	$(call config_summary,$(DERIVATIVE_CONFIG_NAME),$(DERIVATIVE),$(DERIVATIVE_BUILD)/checks,\
	  $(DERIVATIVE_OWN_CHECKS) $(DERIVATIVE_PLACED_CHECKS))

# The derivative's floorplan check with its bad inputs, its early sign-off run and the equivalence
# of its placed netlist run here rather than in CI, and so does the check that its bench and model
# patches keep release 1.2's streams, with its bad input. Each gives a verdict line as an own check
# does, from its make target's exit code. The make is named through a variable, so that a dry run
# (make -n) does not run it and write a verdict.
PLACED_MAKE = $(MAKE) --no-print-directory
DERIVATIVE_PLACED_CHECKS = floorplan_check floorplan_faults early_signoff placed_equivalence same_streams
placed_check_floorplan_check = derivative_floorplan_check
placed_check_floorplan_faults = derivative_floorplan_check_faults
placed_check_early_signoff = derivative_early
placed_check_placed_equivalence = derivative_equivalence_placed
placed_check_same_streams = derivative_streams derivative_streams_fault

derivative_placed_checks: $(addprefix placed_check_,$(DERIVATIVE_PLACED_CHECKS))

placed_check_%:
	-@$(call own_check,$*,1800,$(DERIVATIVE_BUILD)/checks/$*.log,\
	  $(PLACED_MAKE) THREADS=$(THREADS) $(placed_check_$*) && echo PASS $*: make $(placed_check_$*) passed)

derivative_early: derivative_place
	signoff run $(DERIVATIVE_CONFIG) --early $(DERIVATIVE_PNR)/4_place.def --out $(BUILD)/signoff/early_$(DERIVATIVE)

derivative_own_checks: derivative_sources derivative_layout
	$(MAKE) -k $(DERIVATIVE_OWN_CHECKS) $(call derivative_checks,$(DERIVATIVE_BUILD)/checks,$(DERIVATIVE_SIGNOFF_OUT)) \
	  RC_REFERENCE=$$(ls $(DERIVATIVE_SIGNOFF_OUT)/parasitics/*.spef 2>/dev/null | head -n 1)

derivative_own_faults: derivative_sources derivative_layout
	$(MAKE) -k $(DERIVATIVE_FAULTS) $(call derivative_checks,$(DERIVATIVE_BUILD)/checks,$(DERIVATIVE_SIGNOFF_OUT))

# ECO FUNCTION IN CI
# Sign-off's function groups on the patched copy, and the changed-code checks on what they leave.
ECO_CI_OUT = $(BUILD)/signoff/ci_bc1_rgb

eco_function: eco_sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(ECO_CI_OUT)

eco_changed_code: eco_sources
	$(MAKE) -k changed_coverage changed_mutants $(call eco_checks,$(ECO_BUILD)/ci_checks,$(ECO_CI_OUT))

# GRADE FUNCTION IN CI
GRADE_CI_OUT = $(BUILD)/signoff/ci_$(GRADE)

grade_function: grade_sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out $(GRADE_CI_OUT)

grade_changed_code: grade_sources
	$(MAKE) -k changed_coverage changed_mutants $(call grade_checks,$(GRADE_BUILD)/ci_checks,$(GRADE_CI_OUT))

# The capacity check on the derivative and its bad input, in the derivative's context.
derivative_capacity: derivative_sources
	$(MAKE) capacity $(call derivative_checks,$(DERIVATIVE_BUILD)/ci_checks,$(DERIVATIVE_CI_OUT))

derivative_capacity_fault: derivative_sources eco_sources
	$(MAKE) capacity_fault $(call derivative_checks,$(DERIVATIVE_BUILD)/ci_checks,$(DERIVATIVE_CI_OUT))

# DERIVATIVE FUNCTION IN CI
DERIVATIVE_CI_OUT = $(BUILD)/signoff/ci_$(DERIVATIVE)

derivative_function: derivative_sources
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench,mutants,coverage --out $(DERIVATIVE_CI_OUT)

derivative_changed_code: derivative_sources
	$(MAKE) -k changed_coverage changed_mutants \
	  $(call derivative_checks,$(DERIVATIVE_BUILD)/ci_checks,$(DERIVATIVE_CI_OUT))

.PHONY: own_checks own_faults signoff signoff_base signoff_bc1_rgb eco_own_checks signoff_base_run signoff_bc1_rgb_run eco_own_faults eco_function eco_changed_code \
        signoff_1200 signoff_1200_run grade_own_checks grade_own_faults grade_function grade_changed_code \
        signoff_32k signoff_32k_run derivative_own_checks derivative_own_faults derivative_placed_checks \
        derivative_early derivative_function \
        derivative_changed_code derivative_capacity derivative_capacity_fault \
        $(OWN_CHECKS) $(addsuffix _fault,$(OWN_CHECKS))

# CHANGED CODE
# Every line and branch that the RTL patch adds must be reached by the bench runs of sign-off's
# coverage check, and every mutant of those lines caught by them. Both read the patched copy, whose
# files carry the patch's line numbers. In the base's context the patch is the fill buffer's mend
# since release 1.4, read on rtl/ itself. The mend is the same in every configuration, whose own
# changed-code checks judge their own patches.
MEND_PATCH = tests/cases/changed_code/fill_answer.patch
CHANGED_PATCH ?= $(MEND_PATCH)
CHANGED_SOURCE ?= .
# Bench runs that the mutant check adds to the design's own. Seeds 1 and 2 of test=misses never send
# a stray fill in the cycle after the last fill while a new miss loads, which the mend's mutant
# "write stuck at 0" needs to show; seed 15 does. Sign-off's bench takes at most 12 runs, which the
# derived configurations fill, so the seed stays with the mend's own check.
CHANGED_RUNS ?= $(if $(filter $(MEND_PATCH),$(CHANGED_PATCH)),--run '+test=misses +seed=15')
CHANGED_COVERAGE ?= $(SIGNOFF_OUT)/coverage
CHANGED_DIR = $(CHECK_DIR)/changed_mutants
# Checks of a configuration's own that the mutants' bench compiles beside the bench, where a mutant
# shows nothing at the ports (the derivative's data-bank pin check). Sign-off's bench keeps to the
# ports, so they stay out of its file list.
CHANGED_CHECKERS ?=

# A speed grade's own RTL patches, named in CHANGED_UNCOVERED, add lines that CHANGED_PATCH does not
# hold. Both checks then fail at once instead of judging part of the change.
CHANGED_UNCOVERED ?=
changed_stop = $(if $(CHANGED_UNCOVERED),echo FAIL $(1): own RTL patches of the speed grade are not yet covered: \
  $(CHANGED_UNCOVERED); exit 1; )

changed_coverage:
	@rm -f $(CHECK_DIR)/changed_coverage.txt $(CHECK_DIR)/changed_coverage/*.txt
	-@$(call own_check,changed_coverage,60,$(CHECK_DIR)/changed_coverage/report.log,$(call changed_stop,changed_coverage)\
	  python3 checks/changed_coverage.py $(CHANGED_PATCH) $(CHANGED_SOURCE) $(CHANGED_COVERAGE))
	@bash checks/verdict.sh $(CHECK_DIR) changed_coverage report

# One bench holds every mutant, so the time-out covers a build of some minutes and the runs.
changed_mutants: $(MODELS) $(CHANGED_CHECKERS)
	@rm -f $(CHECK_DIR)/changed_mutants.txt $(CHANGED_DIR)/*.txt
	-@$(call own_check,changed_mutants,900,$(CHANGED_DIR)/mutants.log,$(call changed_stop,changed_mutants)\
	  python3 checks/changed_mutants.py --patch $(CHANGED_PATCH) --source $(CHANGED_SOURCE) \
	  --design $(CHANGED_SOURCE)/design.json --out $(CHANGED_DIR)/bench --threads $(THREADS) \
	  --period $(BENCH_PERIOD_NS) $(CHANGED_RUNS) --models checks/clock_gate_cell.sv $(MODELS) $(CHANGED_CHECKERS))
	@bash checks/verdict.sh $(CHECK_DIR) changed_mutants mutants

# The mend's changed-code checks in CI, on the base's function group of build/signoff/ci.
mend_changed_code:
	$(MAKE) -k changed_coverage changed_mutants CHECK_DIR=$(BUILD)/ci_checks SIGNOFF_OUT=$(BUILD)/signoff/ci

# The bad input is a test patch on the base sources, whose flag is set on a line that is never
# reached and read by nothing, with its own copy and coverage run. The coverage check must also fail
# with no coverage run at all.
CHANGED_FAULT_PATCH = tests/cases/changed_code/unreached.patch
CHANGED_FAULT_DIR = $(FAULT_DIR)/changed_code
CHANGED_FAULT_COPY = $(CHANGED_FAULT_DIR)/src/design.json
CHANGED_FAULT_COVERAGE = ^FAIL changed_coverage: 1 of the changed lines .*rtl/txc_head_ctrl.sv:73 \(if\)
CHANGED_FAULT_MISSING = ^FAIL changed_coverage: no sign-off report
CHANGED_FAULT_MUTANTS = ^FAIL changed_mutants: [1-9][0-9]* of 9 mutants of the changed lines survive

$(CHANGED_FAULT_COPY): $(CHANGED_FAULT_PATCH) checks/patched_copy.py
	python3 checks/patched_copy.py $(SIGNOFF_CONFIG) $(CHANGED_FAULT_DIR) $(CHANGED_FAULT_PATCH)

$(CHANGED_FAULT_DIR)/coverage/report.json: $(CHANGED_FAULT_COPY)
	signoff run $(CHANGED_FAULT_DIR)/signoff.toml --only lock,design,bench,coverage --out $(@D) \
	  > $(CHANGED_FAULT_DIR)/coverage.log 2>&1 || { tail -20 $(CHANGED_FAULT_DIR)/coverage.log; exit 1; }

# A third test patch reads two clock gate instances as added on the first patch's copy. Their header
# and closing lines hold no point, and the coverage check must still fail on the unreached flag.
# Without the cell models the mutant check cannot find the direction of the cell's ports.
CHANGED_INSTANCE_PATCH = tests/cases/changed_code/instances.patch
CHANGED_FAULT_STRUCTURAL = ^FAIL changed_coverage: 1 of the changed lines .*rtl/txc_head_ctrl.sv:73 \(if\).* structural lines without a point
CHANGED_FAULT_DIRECTION = ^FAIL changed_mutants: no declaration of module ICGx1_ASAP7_75t_R .* port \.CLK on rtl/txc_clock_gate.sv:10

changed_coverage_fault: $(CHANGED_FAULT_DIR)/coverage/report.json
	$(call fault_check,changed_coverage,60,python3 checks/changed_coverage.py $(CHANGED_FAULT_PATCH) \
	  $(CHANGED_FAULT_DIR)/src $(CHANGED_FAULT_DIR)/coverage/coverage,$(CHANGED_FAULT_COVERAGE))
	$(call fault_check,changed_coverage,60,python3 checks/changed_coverage.py $(CHANGED_FAULT_PATCH) \
	  $(CHANGED_FAULT_DIR)/src $(CHANGED_FAULT_DIR)/missing/coverage,$(CHANGED_FAULT_MISSING))
	$(call fault_check,changed_coverage,60,python3 checks/changed_coverage.py $(CHANGED_INSTANCE_PATCH) \
	  $(CHANGED_FAULT_DIR)/src $(CHANGED_FAULT_DIR)/coverage/coverage,$(CHANGED_FAULT_STRUCTURAL))

# A second test patch splits an assignment over two lines, which the mutant generator must name
# rather than pass over.
CHANGED_UNREAD_PATCH = tests/cases/changed_code/unreadable.patch
CHANGED_UNREAD_DIR = $(FAULT_DIR)/changed_unread
CHANGED_FAULT_UNREAD = ^FAIL changed_mutants: no mutant site read on rtl/txc_head_ctrl.sv:64, rtl/txc_head_ctrl.sv:65$$

$(CHANGED_UNREAD_DIR)/src/design.json: $(CHANGED_UNREAD_PATCH) checks/patched_copy.py
	python3 checks/patched_copy.py $(SIGNOFF_CONFIG) $(CHANGED_UNREAD_DIR) $(CHANGED_UNREAD_PATCH)

changed_mutants_fault: $(CHANGED_FAULT_COPY) $(CHANGED_UNREAD_DIR)/src/design.json $(MODELS)
	$(call fault_check,changed_mutants,60,python3 checks/changed_mutants.py --patch $(CHANGED_UNREAD_PATCH) \
	  --source $(CHANGED_UNREAD_DIR)/src --design $(CHANGED_UNREAD_DIR)/src/design.json \
	  --out $(CHANGED_UNREAD_DIR)/bench --list,$(CHANGED_FAULT_UNREAD))
	$(call fault_check,changed_mutants,60,python3 checks/changed_mutants.py --patch $(CHANGED_INSTANCE_PATCH) \
	  --source $(CHANGED_FAULT_DIR)/src --design $(CHANGED_FAULT_COPY) \
	  --out $(CHANGED_FAULT_DIR)/instances --list,$(CHANGED_FAULT_DIRECTION))
	$(call fault_check,changed_mutants,900,python3 checks/changed_mutants.py --patch $(CHANGED_FAULT_PATCH) \
	  --source $(CHANGED_FAULT_DIR)/src --design $(CHANGED_FAULT_COPY) --out $(CHANGED_FAULT_DIR)/bench \
	  --threads $(THREADS) --period $(BENCH_PERIOD_NS) --models checks/clock_gate_cell.sv $(MODELS),$(CHANGED_FAULT_MUTANTS))

.PHONY: own_summary_fault mend_changed_code changed_coverage changed_mutants changed_coverage_fault changed_mutants_fault

# POWER TARGET
# Sign-off's power at TT on the workload against the aim of release 1.1 (Kokanee-TXC specification,
# section Power grid), with the energy a cycle at the bench's period beside it. The bad input is
# release 1.0's figure.
POWER_TARGET_MW ?= 83.8
POWER_FAULT_REPORT ?= tests/cases/power_target_report.json
POWER_FAULT = over $(POWER_TARGET_MW) mW

power_target:
	@rm -f $(CHECK_DIR)/power_target.txt
	-@$(call own_check,power_target,60,$(CHECK_DIR)/power_target/target.log,\
	  python3 checks/power_target.py $(SIGNOFF_REPORT) $(POWER_TARGET_MW) $(BENCH_PERIOD_NS))
	@bash checks/verdict.sh $(CHECK_DIR) power_target target

power_target_fault:
	$(call fault_check,power_target,60,python3 checks/power_target.py $(POWER_FAULT_REPORT) $(POWER_TARGET_MW) \
	  $(BENCH_PERIOD_NS),$(POWER_FAULT))

.PHONY: power_target power_target_fault

# TIMER AGREEMENT
# Each stage after the tree is timed by the router's timer, loaded as the flow loads it, and by
# sign-off's timer, one corner a session, on the same DEF and parasitics as the stage margins. With
# the port delays restated by corner the router must agree within 3 ps on the worst slack, the
# feed-through and every port end; the reading with the reference pins as given stands beside it.
# Sign-off's hold at FF on the finished layout shows how far each stage's hold reading runs ahead.
AGREEMENT_STAGES ?= clock_tree global_route detailed_route
AGREEMENT_DIR = $(CHECK_DIR)/timer_agreement
AGREEMENT_FAULT = global_route ss_max miss_valid
AGREEMENT_ROUTER = checks/timer_agreement_router.tcl flow/port_delays.tcl flow/load_corners.tcl flow/reference_pins.tcl \
  checks/read_stage.tcl $(TECH_DIR)/tech.tcl $(PNR_HOOKS) $(SDC_FUNC)

$(AGREEMENT_DIR)/%/restated_ss_max.txt: $(STAGE_DIR)/%.spef $(AGREEMENT_ROUTER)
	@mkdir -p $(@D)
	for tag in given restated; do \
	  PORT_DELAYS=$$tag AGREEMENT_TAG=$$tag CHECK_DB=$(STAGE_DB_$*) STAGE_SPEF=$(STAGE_DIR)/$*.spef REFERENCE_DIR=$(@D)/reference \
	    CHECK_OUT=$(@D) $(PNR) checks/timer_agreement_router.tcl > $(@D)/$$tag.log 2>&1 \
	    || { tail -20 $(@D)/$$tag.log; exit 1; }; \
	done

$(AGREEMENT_DIR)/%/sta_ss_max.txt: $(STAGE_DIR)/%.spef checks/timer_agreement_sta.tcl checks/read_stage.tcl \
                                   $(SDC_FUNC) $(TECH_DIR)/tech.tcl
	@mkdir -p $(@D)
	for corner in SS FF; do \
	  AGREEMENT_CORNER=$$corner STAGE_DEF=$(STAGE_DIR)/$*.def STAGE_SPEF=$(STAGE_DIR)/$*.spef CHECK_OUT=$(@D) \
	    SDC_FUNC=$(SDC_FUNC) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/timer_agreement_sta.tcl \
	    > $(@D)/sta_$$corner.log 2>&1 || { tail -20 $(@D)/sta_$$corner.log; exit 1; }; \
	done

timer_agreement: $(foreach stage,$(AGREEMENT_STAGES),$(AGREEMENT_DIR)/$(stage)/restated_ss_max.txt \
                   $(AGREEMENT_DIR)/$(stage)/sta_ss_max.txt)
	@rm -f $(CHECK_DIR)/timer_agreement.txt $(AGREEMENT_DIR)/agreement.txt
	-@$(call own_check,timer_agreement,120,$(AGREEMENT_DIR)/agreement.log,\
	  python3 checks/timer_agreement.py $(AGREEMENT_DIR) $(SIGNOFF_OUT)/timing/func/FF/sta.tsv $(AGREEMENT_STAGES))
	@bash checks/verdict.sh $(CHECK_DIR) timer_agreement agreement

timer_agreement_fault:
	$(call fault_check,timer_agreement,60,python3 checks/timer_agreement.py tests/cases/timer_agreement,$(AGREEMENT_FAULT))

.PRECIOUS: $(AGREEMENT_DIR)/%/restated_ss_max.txt $(AGREEMENT_DIR)/%/sta_ss_max.txt
.PHONY: timer_agreement timer_agreement_fault
