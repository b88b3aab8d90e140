# FUNCTIONAL ECO: BC1 ALPHA MODE (RELEASE 1.2)
# Release 1.1 stays as it is. Its sources are copied under the build folder with the patches of
# eco/bc1_rgb/ applied, the copy is synthesized, and the routed base takes on a netlist made from
# its own final netlist with the changed cones of that synthesis.
ECO_NAME = bc1_rgb
ECO_BUILD = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_PNR = $(ECO_BUILD)/pnr
ECO_STAGE = 8_$(ECO_NAME)
ECO_DB = $(ECO_PNR)/$(ECO_STAGE).odb
ECO_DEF = $(ECO_PNR)/$(ECO_STAGE).def
ECO_GDS = $(ECO_PNR)/$(ECO_STAGE).gds
ECO_CHAINS = $(ECO_PNR)/chains.txt
ECO_SYNTH = $(ECO_BUILD)/synth/$(TOP).v
ECO_NETLIST = $(ECO_BUILD)/netlist/$(TOP).v
ECO_CONFIG = signoff/$(TOP)_$(ECO_NAME).toml
ECO_PATCHES = eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/model.patch eco/$(ECO_NAME)/tb.patch \
              eco/$(ECO_NAME)/design.patch
ECO_BASE_DB = $(PNR_DIR)/7_eco.odb
ECO_COPIED = $(shell cat rtl/files.f) rtl/files.f $(wildcard tb/*.sv model/*.sv) design.json

# PATCHED COPY
# $(call patched_copy,FOLDER,PATCHES) copies the sources into FOLDER and applies PATCHES in order. The
# copy's file lists name its own files, so sign-off and synthesis read the patched sources.
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb model design.json $(1)/
	for patch in $(2); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	sed -i 's:"\(rtl\|tb\|model\)/:"$(1)/\1/:' $(1)/design.json
	sed -i 's:^rtl/:$(1)/rtl/:' $(1)/rtl/files.f
	! grep -q -E '"(rtl|tb|model)/' $(1)/design.json
endef

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

eco_sources: $(ECO_SRC)/design.json

# PATCHED SYNTHESIS
# The base's technology set-up serves, so the nested make is told not to remake it.
$(ECO_SYNTH): $(ECO_SRC)/design.json $(TECH_DIR)/tech.tcl FORCE
	$(MAKE) --no-print-directory -o $(TECH_DIR)/tech.tcl -o $(TECH_DIR)/rc.tcl synth \
	  BUILD=$(ECO_BUILD) TECH_DIR=$(TECH_DIR) FILE_LIST=$(ECO_SRC)/rtl/files.f

eco_synth: $(ECO_SYNTH)

# ECO NETLIST
# The base's final netlist, with only the fan-in cones of the changed registers taken from the
# patched synthesis and the gates that then drive nothing swept.
$(ECO_BUILD)/netlist/base.v: $(ECO_BASE_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/base.tcl
	$(PNR) $(@D)/base.tcl > $(@D)/base.log 2>&1 || { tail -20 $(@D)/base.log; exit 1; }

# The candidate joins the base's own nets by simulated values, which proves nothing, so it takes
# the place of the ECO netlist only once proved equal to the patched RTL.
$(ECO_NETLIST): $(ECO_BUILD)/netlist/base.v $(SYNTH_DIR)/$(TOP).v $(ECO_SYNTH) flow/eco_netlist.py
	python3 flow/eco_netlist.py --base $(ECO_BUILD)/netlist/base.v --base-synth $(SYNTH_DIR)/$(TOP).v \
	  --new-synth $(ECO_SYNTH) --lef-list $(TECH_DIR)/tech.tcl --out $(@D)/candidate.v \
	  --report $(@D)/report.txt > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	$(MAKE) --no-print-directory eco_netlist_proof ECO_PROOF_NETLIST=$(@D)/candidate.v \
	  ECO_PROOF_FILES=$(ECO_SRC)/rtl/files.f ECO_PROOF_SYNTH_DIR=$(ECO_BUILD)/synth ECO_PROOF_DIR=$(@D)/proof
	cp $(@D)/candidate.v $@
	@grep -h '^CELLS\|^NETS' $(@D)/report.txt

eco_netlist: $(ECO_NETLIST)

# ECO STAGE
# The routed base takes on the ECO netlist with every start cell held in place, new flops join
# the scan chains, and the changes are routed, repaired on extracted wires and filled.
ECO_STAGE_INPUTS = $(CORNER_INPUTS) $(SDC_FUNC) $(ECO_BASE_DB) $(PNR_DIR)/chains.txt $(ECO_NETLIST) \
                   flow/eco_functional.tcl flow/eco_margins.tcl $(ECO_HOOKS)

$(ECO_PNR)/$(ECO_STAGE).sha: $(ECO_BASE_DB) $(ECO_NETLIST) FORCE
	$(call tool_stamp,$(ECO_STAGE_INPUTS),$(THREADS))

$(ECO_DB) $(ECO_DEF) $(ECO_CHAINS) &: $(ECO_PNR)/$(ECO_STAGE).sha
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_CHAINS=$(PNR_DIR)/chains.txt ECO_NETLIST=$(ECO_NETLIST) \
	  ECO_DIR=$(ECO_PNR) ECO_NAME=$(ECO_STAGE) ECO_HOOKS=$(ECO_HOOKS) \
	  $(TIME) -o $(ECO_PNR)/$(ECO_STAGE).time $(PNR) flow/eco_functional.tcl > $(ECO_PNR)/$(ECO_STAGE).log 2>&1 \
	  || { tail -20 $(ECO_PNR)/$(ECO_STAGE).log; exit 1; }
	@grep -E '^eco: |^$(ECO_STAGE) ' $(ECO_PNR)/$(ECO_STAGE).log

# GDS
$(ECO_PNR)/gds.sha: $(ECO_DEF) FORCE
	$(call tool_stamp,$(ECO_DEF) $(TECH_DIR)/lef.list flow/gds.py $(GDS_CELLS) $(GDS_LYT),)

$(ECO_GDS): private PNR_DIR = $(ECO_PNR)
$(ECO_GDS): $(ECO_PNR)/gds.sha
	$(call stream,$(ECO_STAGE))

eco_layout: $(ECO_GDS)

# HAND-OFF VIEWS OF THE ECO'D BLOCK
# The base's hand-off rules run on the ECO's folder, where links give the ECO's database and GDS the
# names of the base's last stage. The nested make must not rebuild what the links stand for.
ECO_HANDOFF_DIR = $(ECO_BUILD)/handoff
ECO_LINKED = $(ECO_PNR)/7_eco.odb $(ECO_PNR)/7_eco.gds $(ECO_PNR)/outline.rpt

eco_handoff: $(ECO_DB) $(ECO_GDS)
	ln -sf $(abspath $(ECO_DB)) $(ECO_PNR)/7_eco.odb
	ln -sf $(abspath $(ECO_GDS)) $(ECO_PNR)/7_eco.gds
	ln -sf $(abspath $(PNR_DIR)/outline.rpt) $(ECO_PNR)/outline.rpt
	$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_LINKED)) handoff PNR_DIR=$(ECO_PNR) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

.PHONY: eco_sources eco_synth eco_netlist eco_layout eco_handoff
