# FUNCTIONAL ECO NETLIST
# The base is the routed layout's netlist and the synthesis it was built from. The test case
# patches a copy of rtl/, synthesizes it, builds the ECO netlist and proves it equal to the
# patched RTL with the placed job's settings.
ECO_BASE ?= $(BUILD)/checks/netlists/$(TOP).v
ECO_BASE_SYNTH ?= $(BUILD)/synth/$(TOP).v
ECO_CASE = tests/cases/eco_netlist
ECO_CASE_DIR = $(BUILD)/eco_netlist
ECO_CASE_SYNTH = $(ECO_CASE_DIR)/build/synth/$(TOP).v
ECO_CASE_FILES = $(ECO_CASE_DIR)/files.f
ECO_SCRIPT = python3 flow/eco_netlist.py --base-synth $(ECO_BASE_SYNTH) --lef-list $(TECH_DIR)/tech.tcl

# Patched copy
$(ECO_CASE_FILES): $(ECO_CASE)/hold_valid_late.patch $(FILE_LIST) $(SYNTH_SOURCES)
	rm -rf $(ECO_CASE_DIR)/rtl && mkdir -p $(ECO_CASE_DIR)
	cp -r rtl $(ECO_CASE_DIR)/rtl
	cd $(ECO_CASE_DIR) && patch -p1 --quiet < $(CURDIR)/$(ECO_CASE)/hold_valid_late.patch
	sed 's:^rtl/:$(abspath $(ECO_CASE_DIR))/rtl/:' $(FILE_LIST) > $@

$(ECO_CASE_SYNTH): $(ECO_CASE_FILES)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_CASE_DIR)/build STAMP_DIR=$(ECO_CASE_DIR)/build/stamps \
	  FILE_LIST=$(ECO_CASE_FILES) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS)

# ECO netlist and its proof
$(ECO_CASE_DIR)/eco.v: $(ECO_CASE_SYNTH) $(ECO_BASE) $(ECO_BASE_SYNTH) flow/eco_netlist.py
	/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(ECO_CASE_DIR)/eco_time.txt \
	  $(ECO_SCRIPT) --base $(ECO_BASE) --new-synth $(ECO_CASE_SYNTH) \
	  --out $@ --report $(ECO_CASE_DIR)/eco_report.txt
	@sed -n '/ENDPOINTS BY RULE/,/^$$/p;/^NEW REGISTERS/,/^$$/p' $(ECO_CASE_DIR)/eco_report.txt
	@grep -h '^CELLS\|^NETS' $(ECO_CASE_DIR)/eco_report.txt
	@cat $(ECO_CASE_DIR)/eco_time.txt

ECO_CASE_PROOF = $(MAKE) --no-print-directory eco_netlist_proof ECO_PROOF_FILES=$(ECO_CASE_FILES) \
  ECO_PROOF_SYNTH_DIR=$(ECO_CASE_DIR)/build/synth

eco_netlist_case: $(ECO_CASE_DIR)/eco.v
	$(ECO_CASE_PROOF) ECO_PROOF_NETLIST=$(ECO_CASE_DIR)/eco.v ECO_PROOF_DIR=$(ECO_CASE_DIR)/proof

# Bad inputs
# A cut-off new synthesis and one that lost a register of the base must both be refused.
eco_netlist_fault: $(ECO_CASE_SYNTH) $(ECO_BASE) $(ECO_BASE_SYNTH)
	@mkdir -p $(ECO_CASE_DIR)/fault
	head -c 3000000 $(ECO_CASE_SYNTH) > $(ECO_CASE_DIR)/fault/truncated.v
	sed 's/\\u_head_ctrl\.hold_valid\$$_SDFF_PP0_ /\\u_head_ctrl.hold_valid_renamed$$_SDFF_PP0_ /' \
	  $(ECO_CASE_SYNTH) > $(ECO_CASE_DIR)/fault/renamed.v
	@for fault in truncated renamed; do \
	  if $(ECO_SCRIPT) --base $(ECO_BASE) --new-synth $(ECO_CASE_DIR)/fault/$$fault.v \
	       --out $(ECO_CASE_DIR)/fault/$$fault.eco.v --report $(ECO_CASE_DIR)/fault/$$fault.txt \
	       2> $(ECO_CASE_DIR)/fault/$$fault.log; then \
	    echo "eco_netlist_fault: the $$fault netlist was accepted"; exit 1; \
	  fi; \
	  grep -q 'eco_netlist: error' $(ECO_CASE_DIR)/fault/$$fault.log \
	    || { echo "eco_netlist_fault: the $$fault netlist crashed the script"; cat $(ECO_CASE_DIR)/fault/$$fault.log; exit 1; }; \
	  echo "$$fault: refused, $$(cat $(ECO_CASE_DIR)/fault/$$fault.log)"; \
	done

.PHONY: eco_netlist_case eco_netlist_fault
