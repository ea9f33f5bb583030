# Foxglove-BRP release 1.2: the metal-only ECO on the routed 1.1 database
#
# The 1.0 and 1.1 sources stay as they are. The 1.2 change to the RTL, the
# model, the bench and its cases is a second patch in eco/, applied after the
# first to a copy under the build folder. The layout change is made from the
# spare cells of 1.1 alone: no cell is added, removed, moved or resized, and
# only metal and via layers are drawn again.

ECO2 := eco2
ECO2_DIR := build/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco1.patch eco/eco2.patch
ECO2_DESIGN := $(ECO2_SRC)/design.json

.PHONY: eco2-source eco2-synth

STAMP_FILES_eco2_source = $(ECO_COPIED) $(ECO2_PATCHES) scripts/eco_design.py
STAMP_TEXT_eco2_source = $(ECO2)

eco2-source: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(STAMPS)/eco2_source.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb tests design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO2_SRC) < $$patch; \
	done
	python3 $(ECO2_SRC)/tests/gen_cases.py > $(ECO2_SRC)/design.log 2>&1 || { tail -20 $(ECO2_SRC)/design.log; exit 1; }
	python3 scripts/eco_design.py $(ECO2_SRC) >> $(ECO2_SRC)/design.log

# Synthesis of the patched copy, with the 1.0 script and constraints: the
# source of the changed end points, and the netlist that sign-off's
# equivalence check compares the 1.2 layout with
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)
ECO2_SYNTH := $(ECO2_DIR)/synth/$(TOP).synth.v
STAMP_FILES_eco2_synth = $(ECO2_DESIGN) $(ECO2_RTL) $(CONSTRAINTS) tools/synth.tcl
STAMP_TEXT_eco2_synth = $(SYNTH_VERSION)
$(STAMPS)/eco2_synth.sum: $(ECO2_DESIGN)

eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(STAMPS)/eco2_synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(ECO2_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
