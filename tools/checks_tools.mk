# OWN CHECKS: SIMULATOR COMMAND LINES
# $(call sim_rtl,TOP,ARGUMENTS) compiles and runs a bench at once in four states with a fixed seed;
# the simulator exits 1 on $error or a failed assertion. sim_netlist also switches off the specify
# blocks of the kit's cell models, so that netlists run with no delay.
sim_rtl = $(SIM) sim --top $(1) --seed 1 --threads $(THREADS) $(2)
sim_netlist = $(call sim_rtl,$(1),-nospecify $(2))
