# ECO NETLIST PROOF
# The netlist is compared with its patched RTL as the placed netlist is, scan shift held off and
# tap and fill cells ignored. ECO_PROOF_DIR is emptied first, and keeps a verdict file only when
# the verdict is EQUIVALENT.
ECO_PROOF_SOURCES = $(shell sed -e 's://.*::' -e 's:#.*::' $(ECO_PROOF_FILES) 2>/dev/null)

ifneq ($(and $(ECO_PROOF_NETLIST),$(ECO_PROOF_FILES),$(ECO_PROOF_SYNTH_DIR),$(ECO_PROOF_DIR)),)
$(ECO_PROOF_DIR)/verdict.txt: SYNTH_DIR = $(ECO_PROOF_SYNTH_DIR)
$(ECO_PROOF_DIR)/verdict.txt: SYNTH_SOURCES = $(ECO_PROOF_SOURCES)
$(ECO_PROOF_DIR)/verdict.txt: $(ECO_PROOF_NETLIST) $(ECO_PROOF_FILES) $(ECO_PROOF_SOURCES)
	test -d $(ECO_PROOF_SYNTH_DIR)/stages
	$(call eqcheck_job,$(ECO_PROOF_DIR),$(ECO_PROOF_NETLIST),$(EQ_PLACED_JOB),--remove-port scan_out)
	grep -q 'Verdict: EQUIVALENT' $@ || { rm -f $@; exit 1; }

eco_netlist_proof: $(ECO_PROOF_DIR)/verdict.txt
else
eco_netlist_proof:
	@echo "eco_netlist_proof: set ECO_PROOF_NETLIST, ECO_PROOF_FILES, ECO_PROOF_SYNTH_DIR and ECO_PROOF_DIR"
	@exit 1
endif

# The unpatched routed netlist must fail the proof against the patched RTL.
eco_netlist_proof_fault: $(ECO_CASE_FILES) $(ECO_CASE_SYNTH) $(ECO_BASE)
	@mkdir -p $(ECO_CASE_DIR)/fault
	@if $(ECO_CASE_PROOF) ECO_PROOF_NETLIST=$(ECO_BASE) ECO_PROOF_DIR=$(ECO_CASE_DIR)/fault/proof \
	     > $(ECO_CASE_DIR)/fault/proof.log 2>&1; then \
	  echo "eco_netlist_proof_fault: the unpatched netlist was proven equal"; exit 1; \
	fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_CASE_DIR)/fault/proof/eqcheck.out \
	  || { echo "eco_netlist_proof_fault: the proof failed without a verdict"; tail -5 $(ECO_CASE_DIR)/fault/proof.log; exit 1; }
	@echo "unpatched: refused, $$(grep -ho 'Verdict: [A-Z-]*' $(ECO_CASE_DIR)/fault/proof/eqcheck.out)"

.PHONY: eco_netlist_proof eco_netlist_proof_fault
