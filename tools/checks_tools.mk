# OWN CHECKS: SIMULATOR COMMAND LINES
# $(call sim_rtl,TOP,ARGUMENTS) compiles and runs a bench at once in four states with a fixed seed;
# the simulator exits 1 on $error or a failed assertion. sim_netlist also switches off the specify
# blocks of the kit's cell models, so that netlists run with no delay.
sim_rtl = $(SIM) sim --top $(1) --seed 1 --threads $(THREADS) $(2)
sim_netlist = $(call sim_rtl,$(1),-nospecify $(2))

# The estimate reader's bad input: a path line cut short, which must stop it rather than drop out
synth_stage_slack_fault:
	@mkdir -p $(FAULT_DIR)
	@if tclsh $(SYNTH_STAGE_SLACK) tools/synth_estimate_unparsed.txt $(TOP) > /dev/null 2> $(FAULT_DIR)/synth_stage_slack.log; then \
	  echo "synth_stage_slack passed its bad input"; exit 1; fi
	@grep -q 'unparsed line' $(FAULT_DIR)/synth_stage_slack.log || { echo "synth_stage_slack failed, but not on its bad input"; exit 1; }
	@echo "synth_stage_slack fails on its bad input, as it must"

.PHONY: synth_stage_slack_fault
