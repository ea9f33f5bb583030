# Foxglove-BRP release 1.1: the functional ECO on the routed 1.0 database
#
# The 1.0 sources stay as they are. The ECO's change to the RTL, the model,
# the bench and its cases is a patch in eco/, applied to a copy under the
# build folder, and everything of the ECO is built from that copy.

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO).patch
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv) $(shell find tests -type f))

.PHONY: eco-source

# Source copy: the 1.0 tree, the patch, the design description with the
# copy's paths, and the bench cases generated again from the patched model
STAMP_FILES_eco_source = $(ECO_COPIED) $(ECO_PATCH) scripts/eco_design.py
STAMP_TEXT_eco_source = $(ECO)

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $(ECO_PATCH)
	python3 $(ECO_SRC)/tests/gen_cases.py > $(ECO_SRC)/design.log 2>&1 || { tail -20 $(ECO_SRC)/design.log; exit 1; }
	python3 scripts/eco_design.py $(ECO_SRC) >> $(ECO_SRC)/design.log

# Synthesis of the patched copy, with the 1.0 script and constraints. Its
# netlist is the source of the patch, and what sign-off's equivalence check
# compares the ECO's final netlist with.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).synth.v
STAMP_FILES_eco_synth = $(ECO_DESIGN) $(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl
STAMP_TEXT_eco_synth = $(SYNTH_VERSION)
$(STAMPS)/eco_synth.sum: $(ECO_DESIGN)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(STAMPS)/eco_synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
