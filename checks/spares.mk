# SPARE CELLS
# A layout with spare cells must carry a complete group at every point of its grid with room for
# one, each group fixed, its inputs on tie cells, its outputs open, and its flops clocked by a tie and
# out of the scan chains. The check reads the configuration's final DEF unless SPARE_DEF names another
# layout.
SPARE_DEF ?= $(PNR_DIR)/7_eco.def
SPARE_CHAINS ?= $(PNR_DIR)/chains.txt
SPARE_STAGE = $(basename $(notdir $(SPARE_DEF)))
SPARE_FAULT_DIR = $(FAULT_DIR)/spare_cells

# $(call spare_check,DEF,CHAINS) checks the spare cells of one layout.
spare_check = CHECK_DEF=$(1) CHECK_CHAINS=$(2) $(PNR) checks/spare_cells.tcl

spare_cells: $(SPARE_DEF)
	@rm -f $(CHECK_DIR)/spare_cells.txt $(CHECK_DIR)/spare_cells/*.txt
	-@$(call own_check,spare_cells,300,$(CHECK_DIR)/spare_cells/$(SPARE_STAGE).log,\
	  $(call spare_check,$(SPARE_DEF),$(SPARE_CHAINS)))
	@bash checks/verdict.sh $(CHECK_DIR) spare_cells $(SPARE_STAGE)

# Bad layouts: one group taken out, one moved half a pitch, a spare output wired, and a spare flop in
# a chain with its clock open. Each is made from the checked layout by a script in tests/cases.
SPARE_FAULTS = deleted moved driven chained
SPARE_FAULT_deleted = ^FAIL spare_grid: 1 faults .*no group at
SPARE_FAULT_moved = ^FAIL spare_grid: 1 faults .*spare_0 off the grid
SPARE_FAULT_driven = ^FAIL spare_outputs: 1 of .*spare_0_nand0/Y on spare_fault
SPARE_FAULT_chained = ^FAIL spare_flops: 2 faults .*spare_0_flop0 clock not tied.*spare_0_flop0 in a scan chain

$(SPARE_FAULT_DIR)/%.def: $(SPARE_DEF) $(SPARE_CHAINS) $(call layout_stamp,$(SPARE_DEF)) $(call layout_stamp,$(SPARE_CHAINS)) \
                          tests/cases/spare_cells_%.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(SPARE_DEF) CHECK_CHAINS=$(SPARE_CHAINS) FAULT_OUT=$(@D)/$* $(PNR) tests/cases/spare_cells_$*.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

spare_cells_fault: $(addprefix spare_cells_fault_,$(SPARE_FAULTS))

spare_cells_fault_%: $(SPARE_FAULT_DIR)/%.def
	$(call fault_check,spare_cells,300,$(call spare_check,$<,$(SPARE_FAULT_DIR)/$*_chains.txt),$(SPARE_FAULT_$*))

.PRECIOUS: $(SPARE_FAULT_DIR)/%.def
.PHONY: spare_cells spare_cells_fault
