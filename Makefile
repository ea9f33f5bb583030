# Foxglove-BRP build, run from the project root; tool commands in tools/tools.mk

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP := foxglove_brp
SIGNOFF_CONFIG := signoff/$(TOP).toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
STAMPS := build/stamps

.PHONY: all synth floorplan place cts route final extract gds images doc-image equivalence equivalence-synth early early-synth ci signoff base-signoff eco-signoff eco2-signoff lp-signoff hs-signoff clean FORCE
all: place

# Content stamps
# A stage reruns when the checksum of its inputs changes. File dates say
# nothing here, since a checkout dates every file anew. A stamp is rewritten
# only when its sums differ, so its date moves only with the content.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_TEXT_$*)"; sha256sum $(STAMP_FILES_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
SYNTH_NETLIST := build/synth/$(TOP).synth.v
STAMP_FILES_synth = design.json $(RTL) $(CONSTRAINTS) tools/synth.tcl
STAMP_TEXT_synth = $(SYNTH_VERSION)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# Layout stages
# Each flow script loads the database of the stage before it and saves its
# own as build/pnr/STAGE.odb and .def. The list gives script and stage in order.
LAYOUT_STAGES := floorplan:1_floorplan macros:2_macros pins:3_pins scan_insert:4_scan \
  pdn:5_pdn global_place:6_global scan_stitch:7_stitch place:8_place \
  cts:9_cts route:10_route finish:11_final
LAYOUT_COMMON := flow/settings.tcl flow/config.mk $(CONSTRAINTS)

stage_script = $(word 1,$(subst :, ,$(1)))
stage_name = $(word 2,$(subst :, ,$(1)))

define layout_stage
STAMP_FILES_$(call stage_name,$(1)) = flow/$(call stage_script,$(1)).tcl $(LAYOUT_COMMON) $(2)
STAMP_TEXT_$(call stage_name,$(1)) = $(LAYOUT_VERSION)
$(STAMPS)/$(call stage_name,$(1)).sum: $(2)
build/pnr/$(call stage_name,$(1)).odb: $(STAMPS)/$(call stage_name,$(1)).sum
	@mkdir -p $$(@D)
	$(LAYOUT) flow/$(call stage_script,$(1)).tcl > build/pnr/$(call stage_name,$(1)).log 2>&1 \
	  || { tail -20 build/pnr/$(call stage_name,$(1)).log; exit 1; }
endef

previous := $(SYNTH_NETLIST)
$(foreach stage,$(LAYOUT_STAGES),\
  $(eval $(call layout_stage,$(stage),$(previous)))\
  $(eval previous := build/pnr/$(call stage_name,$(stage)).odb))

floorplan: build/pnr/5_pdn.odb
place: build/pnr/8_place.odb
cts: build/pnr/9_cts.odb
route: build/pnr/10_route.odb
final: build/pnr/final.def build/pnr/final.spef

# The last stage writes the final database and DEF beside its own.
build/pnr/final.def build/pnr/final.odb: build/pnr/11_final.odb ;

# Parasitics of the final database, one SPEF for every corner (the kit has
# one set of extraction rules), beside the final DEF
STAMP_FILES_extract = flow/extract.tcl flow/settings.tcl flow/config.mk build/pnr/11_final.odb
STAMP_TEXT_extract = $(LAYOUT_VERSION)
$(STAMPS)/extract.sum: build/pnr/11_final.odb
build/pnr/final.spef: $(STAMPS)/extract.sum
	$(LAYOUT) flow/extract.tcl > build/pnr/extract.log 2>&1 || { tail -20 build/pnr/extract.log; exit 1; }

extract: build/pnr/final.spef

# GDS and pictures
# KLayout merges the kit's cell layouts into the routed DEF. The macros have
# LEF views only, so their cells stay empty. OpenROAD draws the pictures, the
# congestion map from a global route of its own on the stage's placement.
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
GDS := build/gds/$(TOP).gds
IMAGES := build/pnr/images/final.png build/pnr/images/congestion.png
DRAW = QT_QPA_PLATFORM=offscreen NUM_CORES=$(LAYOUT_THREADS) openroad -exit -no_init flow/image.tcl

gds: $(GDS)
images: $(IMAGES)

# The README's picture, committed; remake it with make doc-image
doc-image: build/pnr/final.def flow/image.tcl
	@mkdir -p build/pnr/images doc/images
	IMAGE_DEF=$< IMAGE_FILE=build/pnr/images/plain.png IMAGE_PLAIN=1 $(DRAW) > build/pnr/images/doc.log 2>&1
	convert build/pnr/images/plain.png -resize 760x -colors 64 doc/images/layout.png

$(GDS): build/pnr/final.def flow/gds.py flow/config.mk
	@mkdir -p $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -r flow/gds.py -rd def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd config=flow/config.mk > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

build/pnr/images/final.png: build/pnr/final.def flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ $(DRAW) > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

build/pnr/images/congestion.png: build/pnr/10_route.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=build/pnr/10_global.def IMAGE_CONGESTION=1 IMAGE_FILE=$@ $(DRAW) > $(@:.png=.log) 2>&1 \
	  || { tail -20 $(@:.png=.log); exit 1; }

# Equivalence with the RTL
# The placed netlist is the last one of the CI flow; the synthesized one is
# proved with the hints of its own run.
PLACED_NETLIST := build/pnr/8_place.v

build/pnr/%.v: build/pnr/%.odb
	$(call layout_netlist,$<,$@)

equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(PROVE_EQUIVALENCE) $(PLACED_NETLIST) build/equivalence/placed build/synth/stages $(RTL)

equivalence-synth: $(SYNTH_NETLIST)
	$(PROVE_EQUIVALENCE) $(SYNTH_NETLIST) build/equivalence/synth build/synth/stages $(RTL)

# Early sign-off of the constraints on the placed design
early: build/pnr/8_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/pnr/8_place.def

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# Continuous integration
# Every step runs, so that one landing shows all that fails. The ECO's
# bench runs on its patched source copy. The 1.3, 1.4 and 1.5 flows run
# beside the rest, their lines marked "lp:", "hs:" and "golay:", each in a
# process group of its own, which an interrupt stops as a whole. Coverage and
# mutants run on 1.5, the release that ships, in its flow. The lockstep of
# 1.3 with 1.2, the unit proofs, the comparisons with the references and the
# unit tests need the source copies, so they run once those flows have ended.
ci:
	status=0; \
	set -m; $(MAKE) lp-ci > >(sed -u 's/^/lp: /') 2>&1 & lp_ci=$$!; \
	$(MAKE) hs-ci > >(sed -u 's/^/hs: /') 2>&1 & hs_ci=$$!; \
	$(MAKE) golay-ci > >(sed -u 's/^/golay: /') 2>&1 & golay_ci=$$!; set +m; \
	trap 'kill -- -$$lp_ci -$$hs_ci -$$golay_ci 2>/dev/null; exit 130' INT TERM; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 || status=1; \
	$(MAKE) eco-source && signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 4 || status=1; \
	$(MAKE) eco2-source && signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench -j 4 || status=1; \
	$(MAKE) eco2-probes || status=1; \
	$(MAKE) place && $(MAKE) -k check-targets equivalence early || status=1; \
	wait $$lp_ci || status=1; \
	wait $$hs_ci || status=1; \
	wait $$golay_ci || status=1; \
	$(MAKE) lp-lockstep lp-proof-units || status=1; \
	$(MAKE) -k hs-compare hs-aims-table-check hs-probes hs-unit hs-unit-mutants || status=1; \
	$(MAKE) -k golay-compare golay-aims-table-check golay-probes golay-unit golay-unit-mutants golay-unit-fault \
	  || status=1; \
	exit $$status

# Sign-off of the finished layouts
# 1.0 first, then the 1.1 ECO on its database, then the 1.2 ECO on 1.1's. The routed DEF and the GDS are
# the last layout stages' outputs. The project's own checks and the views
# run after the command, also when it fails. The 1.3 layout is built beside
# that chain and signed off after it, because two whole sign-off runs at once
# may not fit in memory, and --record rewrites one file for every
# configuration. The 1.4 and 1.5 layouts are built beside the chain too,
# and signed off last, 1.5 after 1.4.
include checks.mk
include views.mk
include eco.mk
include digest.mk
include eco2.mk
include lp.mk
include lp_check.mk
include power.mk
include hs.mk
include hs_check.mk
include hs_unit.mk
include golay.mk

# SIGNOFF_ARGS goes to every configuration, ECO_SIGNOFF_ARGS and
# ECO2_SIGNOFF_ARGS to one ECO's alone. --record renews runs/signoff.csv, and --release runs the release
# bars. The command takes only one of the two in a run.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=
ECO2_SIGNOFF_ARGS ?=
ECO_SIGNOFF_CONFIG := signoff/$(TOP)-$(ECO).toml
ECO2_SIGNOFF_CONFIG := signoff/$(TOP)-$(ECO2).toml

signoff:
	status=0; \
	set -m; $(MAKE) lp-layout > >(sed -u 's/^/lp: /') 2>&1 & lp_layout=$$!; \
	$(MAKE) hs-layout > >(sed -u 's/^/hs: /') 2>&1 & hs_layout=$$!; \
	$(MAKE) golay-layout > >(sed -u 's/^/golay: /') 2>&1 & golay_layout=$$!; set +m; \
	trap 'kill -- -$$lp_layout -$$hs_layout -$$golay_layout 2>/dev/null; exit 130' INT TERM; \
	$(MAKE) base-signoff || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	if wait $$lp_layout; then \
	  $(MAKE) lp-signoff || status=1; \
	else \
	  echo "signoff: the 1.3 layout failed, so its sign-off did not run"; status=1; \
	fi; \
	if wait $$hs_layout; then \
	  $(MAKE) hs-signoff || status=1; \
	else \
	  echo "signoff: the 1.4 layout failed, so its sign-off did not run"; status=1; \
	fi; \
	if wait $$golay_layout; then \
	  $(MAKE) golay-signoff || status=1; \
	else \
	  echo "signoff: the 1.5 layout failed, so its sign-off did not run"; status=1; \
	fi; \
	exit $$status

base-signoff: $(SYNTH_NETLIST) build/pnr/final.def build/pnr/final.spef $(GDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

eco-signoff: $(ECO_SYNTH) $(addprefix $(ECO_DIR)/pnr/,final.def final.spef spares.txt) $(ECO_DIR)/gds/$(TOP).gds
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-views || status=1; \
	exit $$status

eco2-signoff: $(ECO2_SYNTH) $(addprefix $(ECO2_DIR)/pnr/,final.def final.spef) $(ECO2_DIR)/gds/$(TOP).gds
	status=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(ECO2_SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco2-own-checks || status=1; \
	$(MAKE) eco2-views || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/pnr build/gds build/equivalence build/views build/stamps build/$(ECO) build/$(ECO2) $(LP_DIR) $(HS_DIR) \
	  $(GOLAY_DIR)

FORCE:
