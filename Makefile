# Kokanee-TXC block build

BUILD ?= build
THREADS ?= 8
TOP := kokanee_txc
CONFIG := signoff/$(TOP).toml

export BUILD THREADS TOP

.PHONY: all ci bench mutants early model guards_faults clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/power.mk
include tools/trials.mk
include eco/eco.mk
include grade/grade.mk
include derivative/derivative.mk
-include eco/eco_netlist.mk
include tools/eco_proof.mk
-include checks/checks.mk
-include checks/spares.mk

# LANDING CHECKS
ci:
	bash checks/ci.sh

# Each flow guard must stop on its bad input.
guards_faults: $(BUILD)/pnr/3_gpl.odb
	PNR_DIR=$(BUILD)/pnr $(PNR) tests/cases/guards_faults.tcl > $(BUILD)/pnr/guards_faults.log 2>&1 \
	  || { tail -20 $(BUILD)/pnr/guards_faults.log; exit 1; }
	@grep '^guards:' $(BUILD)/pnr/guards_faults.log

# PICTURE FOR THE README AND RUN RECORDS
# Drawn from the newest layout given, then scaled to about 100 kB.
PICTURE_DEF ?= $(BUILD)/pnr/4_place.def
# $(call layout_picture,DEF,FOLDER[,TECHNOLOGY FOLDER]) draws DEF into $@, with the full-size picture
# and log in FOLDER, reading the views of the technology folder given (the base's by default).
define layout_picture
	PICTURE_DEF=$(1) PICTURE_FILE=$(2)/layout_full.png TECH_DIR=$(or $(3),$(TECH_DIR)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/report_picture.tcl > $(2)/layout.log 2>&1
	magick $(2)/layout_full.png -resize 900x -colors 64 $@
endef

runs/layout.png: $(PICTURE_DEF) flow/report_picture.tcl
	$(call layout_picture,$(PICTURE_DEF),$(BUILD)/pictures)

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

early: $(BUILD)/pnr/4_place.def
	signoff run $(CONFIG) --early $(BUILD)/pnr/4_place.def --out $(BUILD)/signoff/early

# PROTOCOL MODELS
model:
	bash formal/run.sh $(BUILD)/formal

clean:
	rm -rf $(BUILD)/*
