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

# Patch
# The old and new netlists are compared register by register, and the cones
# of the points that differ are copied from the new one; the patched old
# netlist must then equal the new one. The layout's netlist gives the nets that
# the patch may reuse.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_TCL := $(ECO_PATCH_DIR)/patch.tcl
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STAMP_FILES_eco_patch = scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_SYNTH) build/pnr/final.v
STAMP_TEXT_eco_patch = $(ECO) $(COMPARE_NETLISTS)
$(STAMPS)/eco_patch.sum: $(SYNTH_NETLIST) $(ECO_SYNTH) build/pnr/final.v

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PATCH_TCL)

$(ECO_PATCH_TCL): $(STAMPS)/eco_patch.sum
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --layout build/pnr/final.v \
	  --lef $(ECO_LEFS) --compare "$(COMPARE_NETLISTS)" --work $(ECO_PATCH_DIR) --prefix $(ECO)_ \
	  --tcl $@.new --report $(ECO_PATCH_DIR)/patch.txt > $(ECO_PATCH_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	mv $@.new $@
	tail -1 $(ECO_PATCH_DIR)/patch.log

# ECO stage on the final 1.0 database
# Every core point outside the macros must lie within SPARE_REACH um of a
# spare group.
ECO_PNR := $(ECO_DIR)/pnr
ECO_ENV = RESULTS_DIR=$(ECO_PNR) ECO_START=build/pnr/final.odb ECO_PATCH=$(ECO_PATCH_TCL) SPARE_REACH=25
ECO_THREADS ?= 8
STAMP_FILES_eco_layout = flow/eco.tcl $(LAYOUT_COMMON) build/pnr/final.odb $(ECO_PATCH_TCL)
STAMP_TEXT_eco_layout = $(LAYOUT_VERSION) $(ECO_THREADS)
$(STAMPS)/eco_layout.sum: build/pnr/final.odb $(ECO_PATCH_TCL)

eco-layout: $(ECO_PNR)/12_eco.odb

$(ECO_PNR)/12_eco.odb: LAYOUT_THREADS = $(ECO_THREADS)

$(ECO_PNR)/12_eco.odb: $(STAMPS)/eco_layout.sum
	@mkdir -p $(@D)
	$(ECO_ENV) $(LAYOUT) flow/eco.tcl > $(ECO_PNR)/12_eco.log 2>&1 || { tail -20 $(ECO_PNR)/12_eco.log; exit 1; }

# Parasitics of a stage, for the repair that follows it
define eco_extract
STAMP_FILES_eco_extract_$(1) = flow/eco_extract.tcl flow/settings.tcl flow/config.mk $(ECO_PNR)/$(1).odb
STAMP_TEXT_eco_extract_$(1) = $(LAYOUT_VERSION)
$(STAMPS)/eco_extract_$(1).sum: $(ECO_PNR)/$(1).odb
$(ECO_PNR)/$(1).spef: $(STAMPS)/eco_extract_$(1).sum
	RESULTS_DIR=$(ECO_PNR) EXTRACT_STAGE=$(1) $$(LAYOUT) flow/eco_extract.tcl > $(ECO_PNR)/$(1)_extract.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/$(1)_extract.log; exit 1; }
endef

# Repair rounds where a miss shows (margins in ps), each on the parasitics
# extracted from the round before, since the repair itself sees its new nets
# only as placement estimates
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN := 2
define eco_repair
STAMP_FILES_eco_repair_$(2) = flow/eco_repair.tcl $(LAYOUT_COMMON) $(ECO_PNR)/$(1).odb $(ECO_PNR)/$(1).spef
STAMP_TEXT_eco_repair_$(2) = $(LAYOUT_VERSION) $(ECO_THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)
$(STAMPS)/eco_repair_$(2).sum: $(ECO_PNR)/$(1).odb $(ECO_PNR)/$(1).spef
$(ECO_PNR)/$(2).odb: LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_PNR)/$(2).odb: $(STAMPS)/eco_repair_$(2).sum
	RESULTS_DIR=$(ECO_PNR) ECO_REPAIR_FROM=$(1) ECO_REPAIR_TO=$(2) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $$(LAYOUT) flow/eco_repair.tcl > $(ECO_PNR)/$(2).log 2>&1 \
	  || { tail -20 $(ECO_PNR)/$(2).log; exit 1; }
endef

$(eval $(call eco_extract,12_eco))
$(eval $(call eco_repair,12_eco,13_eco))
$(eval $(call eco_extract,13_eco))
$(eval $(call eco_repair,13_eco,14_eco))

# Fill and the final database
STAMP_FILES_eco_finish = flow/eco_finish.tcl $(LAYOUT_COMMON) $(ECO_PNR)/14_eco.odb
STAMP_TEXT_eco_finish = $(LAYOUT_VERSION)
$(STAMPS)/eco_finish.sum: $(ECO_PNR)/14_eco.odb

.PHONY: eco-final eco-extract eco-gds
eco-final: $(ECO_PNR)/final.def

$(ECO_PNR)/final.def $(ECO_PNR)/final.odb: $(ECO_PNR)/15_final.done ;

$(ECO_PNR)/15_final.done: $(STAMPS)/eco_finish.sum
	RESULTS_DIR=$(ECO_PNR) ECO_FINISH_FROM=14_eco $(LAYOUT) flow/eco_finish.tcl > $(ECO_PNR)/final.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/final.log; exit 1; }
	touch $@

# Parasitics of the final ECO database
STAMP_FILES_eco_extract_final = flow/eco_extract.tcl flow/settings.tcl flow/config.mk $(ECO_PNR)/final.odb
STAMP_TEXT_eco_extract_final = $(LAYOUT_VERSION)
$(STAMPS)/eco_extract_final.sum: $(ECO_PNR)/final.odb

eco-extract: $(ECO_PNR)/final.spef

$(ECO_PNR)/final.spef: $(STAMPS)/eco_extract_final.sum
	RESULTS_DIR=$(ECO_PNR) EXTRACT_STAGE=final $(LAYOUT) flow/eco_extract.tcl > $(ECO_PNR)/extract.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/extract.log; exit 1; }

ECO_GDS := $(ECO_DIR)/gds/$(TOP).gds
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_PNR)/final.def flow/gds.py flow/config.mk
	@mkdir -p $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -r flow/gds.py -rd def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd config=flow/config.mk > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
$(ECO_PNR)/spares.txt: $(ECO_PNR)/12_eco.odb ;

# Pictures of the ECO for the documents, committed; remake them with
# make eco-doc-images
ECO_DRAW = QT_QPA_PLATFORM=offscreen NUM_CORES=$(LAYOUT_THREADS) openroad -exit -no_init flow/eco_image.tcl

.PHONY: eco-doc-images
eco-doc-images: $(ECO_PNR)/final.def flow/eco_image.tcl scripts/eco_picture.py
	@mkdir -p $(ECO_DIR)/images doc/images
	for region in patch spares; do \
	  IMAGE_DEF=$< IMAGE_FILE=$(ECO_DIR)/images/$$region.png IMAGE_REGION=$$region $(ECO_DRAW) \
	    > $(ECO_DIR)/images/$$region.log 2>&1 || { tail -20 $(ECO_DIR)/images/$$region.log; exit 1; }; \
	done
	python3 scripts/eco_picture.py $< $(ECO_DIR)/images/patch.png doc/images/$(ECO)_patch.png $(ECO)_=yellow
	python3 scripts/eco_picture.py $< $(ECO_DIR)/images/spares.png doc/images/$(ECO)_spares.png spare_=yellow $(ECO)_=cyan

# Nets whose wiring the ECO changed, touched or taken by the router as
# neighbours, against the 1.0 routed database
.PHONY: eco-rerouted
eco-rerouted: $(ECO_PNR)/rerouted.txt

$(ECO_PNR)/rerouted.txt: $(ECO_PNR)/final.def scripts/eco_rerouted.py
	python3 scripts/eco_rerouted.py build/pnr/10_route.def $< $(ECO_PNR)/12_eco_rerouted.txt \
	  $(ECO_PNR)/12_eco_record.txt $(ECO_PNR)/13_eco_record.txt $(ECO_PNR)/14_eco_record.txt > $@
	head -6 $@
