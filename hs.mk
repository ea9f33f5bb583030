# Foxglove-BRP release 1.4: the 1.3 function with core_clk at 1.25 GHz
#
# The 1.4 sources are the 1.3 sources with the speed patch applied after the
# power patch, in a copy under the build folder. The layout runs the 1.3
# stages on that copy's synthesis, with the grade's functional constraints
# and the settings of flow/hs.mk over config.mk. Every file that it writes
# lies under build/hs, and every stamp is named hs_*.

HS := hs
HS_DIR := build/$(HS)
HS_SRC := $(HS_DIR)/src
HS_SDC := constraints/hs/func.sdc
HS_PATCH ?= hs/speed.patch
HS_PATCHES = $(LP_PATCHES) $(HS_PATCH)
HS_DESIGN := $(HS_SRC)/design.json
HS_SIGNOFF_CONFIG := signoff/$(TOP)-$(HS).toml
# HS_SIGNOFF_ARGS goes to the 1.4 configuration alone, after SIGNOFF_ARGS.
HS_SIGNOFF_ARGS ?=

.PHONY: hs-source hs-synth hs-floorplan hs-place hs-spares hs-cts hs-route hs-final hs-extract hs-gds hs-images \
  hs-layout hs-equivalence hs-early hs-check-targets hs-own-checks hs-views hs-view-compare hs-power-compare \
  hs-signoff hs-ci hs-measure hs-doc-images hs-port-registers hs-outputs

# Source copy
# The bench stays 1.2's. The speed patch changes the RTL, design.json, the
# two documents and the aim table of the copy's case generator.
STAMP_FILES_hs_source = $(ECO_COPIED) $(LP_DOCS) $(HS_PATCHES) scripts/eco_design.py scripts/bench_cases.py
STAMP_TEXT_hs_source = $(HS) $(HS_PATCHES)

hs-source: $(HS_DESIGN)

$(HS_DESIGN): $(STAMPS)/hs_source.sum
	rm -rf $(HS_SRC)
	mkdir -p $(HS_SRC)/doc
	cp -r rtl model tb tests design.json $(HS_SRC)/
	cp $(LP_DOCS) $(HS_SRC)/doc/
	for patch in $(HS_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(HS_SRC) < $$patch; \
	done
	python3 $(HS_SRC)/tests/gen_cases.py > $(HS_SRC)/design.log 2>&1 || { tail -20 $(HS_SRC)/design.log; exit 1; }
	python3 scripts/eco_design.py $(HS_SRC) >> $(HS_SRC)/design.log
	python3 scripts/bench_cases.py $(HS_SRC) >> $(HS_SRC)/design.log

# Synthesis of the copy against the grade's constraints
HS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HS_DESIGN)"))["files"]))' 2>/dev/null)
HS_SYNTH := $(HS_DIR)/synth/$(TOP).synth.v
HS_SYNTH_EFFORT ?=
HS_SYNTH_ENV = SYNTH_SDC=$(HS_SDC) $(if $(HS_SYNTH_EFFORT),SYNTH_EFFORT=$(HS_SYNTH_EFFORT))
STAMP_FILES_hs_synth = $(HS_DESIGN) $(HS_RTL) $(CONSTRAINTS) $(HS_SDC) tools/synth.tcl
STAMP_TEXT_hs_synth = $(SYNTH_VERSION) $(HS_SYNTH_ENV)
$(STAMPS)/hs_synth.sum: $(HS_DESIGN)

hs-synth: $(HS_SYNTH)

$(HS_SYNTH): $(STAMPS)/hs_synth.sum
	@mkdir -p $(@D)
	$(HS_SYNTH_ENV) $(SYNTHESIZE) $(@D) $(HS_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# Layout settings
# flow/hs.mk goes to the hs stages alone, through the environment, which
# the flow's settings take ahead of config.mk.
HS_CONFIG := flow/hs.mk
HS_SETTINGS := $(shell sed -nE "s/^[[:space:]]*(export[[:space:]]+)?([A-Z0-9_]+)[[:space:]]*\??=[[:space:]]*(.*[^[:space:]])?[[:space:]]*$$/\2='\3'/p" $(HS_CONFIG) 2>/dev/null)
HS_MERGED_CONFIG := $(HS_DIR)/config.mk

$(HS_MERGED_CONFIG): flow/config.mk $(HS_CONFIG)
	@mkdir -p $(@D)
	{ echo "# Layout settings of release 1.4, written by hs.mk: $(HS_CONFIG) over flow/config.mk"; \
	  awk 'function key(line) { \
	         if (!match(line, /^[ \t]*(export[ \t]+)?[A-Z0-9_]+[ \t]*\??=/)) return ""; \
	         line = substr(line, RSTART, RLENGTH); sub(/^[ \t]*(export[ \t]+)?/, "", line); sub(/[ \t]*\??=$$/, "", line); \
	         return line } \
	       FNR == NR { if (key($$0) != "") { given[key($$0)] = 1; print } next } \
	       key($$0) != "" && !(key($$0) in given)' $(HS_CONFIG) flow/config.mk; } > $@.new
	mv $@.new $@

# Layout stages: those of 1.3, with the output buffers after the spare cells
HS_PNR := $(HS_DIR)/pnr
HS_STAGES := $(patsubst lp_spares:8_spares,lp_spares:8_spares output_buffers:8_outputs,$(LP_STAGES))
HS_ENV = RESULTS_DIR=$(HS_PNR) SYNTH_NETLIST=$(HS_SYNTH) SDC_FILE=$(HS_SDC) $(HS_SETTINGS)

define hs_stage
STAMP_FILES_hs_$(call stage_name,$(1)) = flow/$(call stage_script,$(1)).tcl $(LAYOUT_COMMON) $(HS_SDC) $(HS_CONFIG) $(2)
STAMP_TEXT_hs_$(call stage_name,$(1)) = $(LAYOUT_VERSION)
$(STAMPS)/hs_$(call stage_name,$(1)).sum: $(2)
$(HS_PNR)/$(call stage_name,$(1)).odb: $(STAMPS)/hs_$(call stage_name,$(1)).sum
	@mkdir -p $$(@D)
	$(HS_ENV) $(LAYOUT) flow/$(call stage_script,$(1)).tcl > $(HS_PNR)/$(call stage_name,$(1)).log 2>&1 \
	  || { tail -20 $(HS_PNR)/$(call stage_name,$(1)).log; exit 1; }
endef

previous := $(HS_SYNTH)
$(foreach stage,$(HS_STAGES),\
  $(eval $(call hs_stage,$(stage),$(previous)))\
  $(eval previous := $(HS_PNR)/$(call stage_name,$(stage)).odb))

hs-floorplan: $(HS_PNR)/5_pdn.odb
hs-place: $(HS_PNR)/8_place.odb
hs-spares: $(HS_PNR)/8_spares.odb
hs-cts: $(HS_PNR)/9_cts.odb
hs-route: $(HS_PNR)/10_route.odb
hs-final: $(HS_PNR)/final.def $(HS_PNR)/final.spef

$(HS_PNR)/final.def $(HS_PNR)/final.odb: $(HS_PNR)/11_final.odb ;
$(HS_PNR)/spares.txt: $(HS_PNR)/8_spares.odb ;
$(HS_PNR)/scan_chains.txt: $(HS_PNR)/7_stitch.odb ;

# Parasitics of the final database
STAMP_FILES_hs_extract = flow/extract.tcl flow/settings.tcl flow/config.mk $(HS_CONFIG) $(HS_PNR)/11_final.odb
STAMP_TEXT_hs_extract = $(LAYOUT_VERSION)
$(STAMPS)/hs_extract.sum: $(HS_PNR)/11_final.odb

hs-extract: $(HS_PNR)/final.spef

$(HS_PNR)/final.spef: $(STAMPS)/hs_extract.sum
	$(HS_ENV) $(LAYOUT) flow/extract.tcl > $(HS_PNR)/extract.log 2>&1 || { tail -20 $(HS_PNR)/extract.log; exit 1; }

# GDS and pictures
HS_GDS := $(HS_DIR)/gds/$(TOP).gds
HS_IMAGES := $(HS_PNR)/images/final.png $(HS_PNR)/images/congestion.png

hs-gds: $(HS_GDS)
hs-images: $(HS_IMAGES)

$(HS_GDS): $(HS_PNR)/final.def flow/gds.py $(HS_MERGED_CONFIG)
	@mkdir -p $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -r flow/gds.py -rd def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd config=$(HS_MERGED_CONFIG) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(HS_PNR)/images/final.png: $(HS_PNR)/final.def flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ $(HS_SETTINGS) $(DRAW) > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

$(HS_PNR)/images/congestion.png: $(HS_PNR)/10_route.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(HS_PNR)/10_global.def IMAGE_CONGESTION=1 IMAGE_FILE=$@ $(HS_SETTINGS) $(DRAW) > $(@:.png=.log) 2>&1 \
	  || { tail -20 $(@:.png=.log); exit 1; }

hs-outputs: $(HS_PNR)/8_outputs.odb

# Picture for the documents, committed; remake it with make hs-doc-images
hs-doc-images: $(HS_PNR)/final.def flow/image.tcl
	@mkdir -p $(HS_PNR)/images doc/images
	IMAGE_DEF=$< IMAGE_FILE=$(HS_PNR)/images/plain.png IMAGE_PLAIN=1 $(HS_SETTINGS) $(DRAW) \
	  > $(HS_PNR)/images/doc.log 2>&1 || { tail -20 $(HS_PNR)/images/doc.log; exit 1; }
	convert $(HS_PNR)/images/plain.png -resize 760x -colors 64 doc/images/$(HS)_layout.png

# Everything that the sign-off of 1.4 reads
hs-layout: $(HS_SYNTH) $(HS_PNR)/final.def $(HS_PNR)/final.spef $(HS_PNR)/spares.txt $(HS_GDS)

# Equivalence of the placed netlist with the 1.4 RTL, and early sign-off
$(HS_PNR)/%.v: $(HS_PNR)/%.odb
	$(call layout_netlist,$<,$@)

hs-equivalence: $(HS_PNR)/8_place.v $(HS_SYNTH)
	$(PROVE_EQUIVALENCE) $(HS_PNR)/8_place.v $(HS_DIR)/equivalence/placed $(HS_DIR)/synth/stages $(HS_RTL)

hs-early: $(HS_PNR)/8_place.odb
	signoff run $(HS_SIGNOFF_CONFIG) --early $(HS_PNR)/8_place.def

# Floorplan and scan targets, in 1.3's frozen outline
hs-check-targets: $(HS_PNR)/8_place.odb $(HS_MERGED_CONFIG)
	python3 scripts/check_floorplan.py --config $(HS_MERGED_CONFIG) --frozen-outline $(FROZEN_CORE) \
	  --floorplan $(HS_PNR)/4_scan.def \
	  --placed $(HS_PNR)/8_place.def

# Own checks
# The 1.3 checks on the final 1.4 layout and source copy, timed against the
# grade's constraints, the comparison with the reference, and the unit
# benches with the surviving mutants of sign-off
HS_CHECKS := $(HS_DIR)/checks

hs-own-checks: hs-source
	status=0; \
	$(HS_SETTINGS) $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out check-targets,$(OWN_CHECKS))" \
	  CHECKS=$(HS_CHECKS) CHECK_STAMP=$(HS)_timing_checks CHECK_DEF=$(HS_PNR)/final.def FUNC_SDC=$(HS_SDC) \
	  CHECK_CHAINS=$(HS_PNR)/scan_chains.txt CHECK_RTL="$(HS_RTL)" CHECK_TB_DIR=$(HS_SRC)/tb || status=1; \
	$(MAKE) --no-print-directory hs-check-targets || status=1; \
	$(MAKE) --no-print-directory hs-probes || status=1; \
	$(MAKE) --no-print-directory hs-aims-table-check || status=1; \
	$(MAKE) --no-print-directory hs-compare || status=1; \
	$(MAKE) --no-print-directory hs-unit hs-unit-mutants || status=1; \
	exit $$status

# Views of the final 1.4 layout, with its spare list
STAMP_FILES_hs_views += $(HS_CONFIG)

hs-views: $(HS_PNR)/spares.txt $(HS_GDS)
	$(HS_SETTINGS) $(MAKE) --no-print-directory views VIEW_DIR=$(HS_DIR)/views VIEW_SOURCE=$(HS_PNR) \
	  VIEW_GDS=$(HS_GDS) VIEW_SPARES=$(HS_PNR)/spares.txt VIEW_STAMP=$(HS)_views FUNC_SDC=$(HS_SDC)

# Abstract and models against the 1.3 views: the pins must be the same, the
# timing models are taken again
hs-view-compare:
	$(MAKE) --no-print-directory lp-views hs-views
	python3 scripts/compare_abstract.py $(LP_DIR)/views $(HS_DIR)/views | tee $(HS_DIR)/views/compare.txt

# Power against 1.3, from the two sign-off runs' power tables
hs-power-compare:
	python3 scripts/power_compare.py build/signoff/$(TOP)-$(LP)/power/instances.tsv \
	  build/signoff/$(TOP)-$(HS)/power/instances.tsv --def $(LP_PNR)/final.def $(HS_PNR)/final.def \
	  --names 1.3 1.4 > $(HS_DIR)/power_compare.txt.new
	mv $(HS_DIR)/power_compare.txt.new $(HS_DIR)/power_compare.txt
	head -8 $(HS_DIR)/power_compare.txt

# Sign-off
# The command, then the own checks and the views, which run also when it fails
hs-signoff: hs-layout
	status=0; \
	signoff run $(HS_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(HS_SIGNOFF_ARGS) || status=1; \
	$(MAKE) hs-own-checks || status=1; \
	$(MAKE) hs-views || status=1; \
	$(MAKE) hs-view-compare || status=1; \
	$(MAKE) hs-power-compare || status=1; \
	exit $$status

# Continuous integration of 1.4: the bench on its source copy, the flow
# through placement with its equivalence, floorplan targets and early
# sign-off, and the comparison with the reference
HS_CI_CHECKS ?= lock,design,bench

hs-ci:
	status=0; \
	$(MAKE) hs-source && signoff run $(HS_SIGNOFF_CONFIG) --only $(HS_CI_CHECKS) -j 4 || status=1; \
	$(MAKE) hs-place && $(MAKE) -k hs-check-targets hs-equivalence hs-early || status=1; \
	exit $$status

# Timing of a layout at 800 ps
# The failing setup end points of a layout (1.3's unless named), with its
# own parasitics, at the slow corner under the grade's functional
# constraints, and its shift mode, sorted by unit and kind
HS_MEASURE_DEF ?= $(LP_PNR)/final.def
HS_MEASURE_SPEF ?= $(LP_PNR)/final.spef
HS_MEASURE ?= $(HS_DIR)/measure
# End points up to this slack (ps) are listed; placement in place of a SPEF
# times a placed layout with ideal clocks
HS_MEASURE_BELOW ?= 0

hs-measure: $(HS_MEASURE_DEF) $(filter-out placement,$(HS_MEASURE_SPEF))
	@mkdir -p $(HS_MEASURE)
	DEF=$(HS_MEASURE_DEF) SPEF=$(HS_MEASURE_SPEF) SDC=$(HS_SDC) CORNER=slow REPORT=$(HS_MEASURE)/func.txt SLACK_BELOW=$(HS_MEASURE_BELOW) \
	  $(TIME_SESSION) scripts/speed_paths.tcl > $(HS_MEASURE)/func.log 2>&1 || { tail -20 $(HS_MEASURE)/func.log; exit 1; }
	DEF=$(HS_MEASURE_DEF) SPEF=$(HS_MEASURE_SPEF) SDC=constraints/shift.sdc CORNER=slow REPORT=$(HS_MEASURE)/shift.txt \
	  $(TIME_SESSION) scripts/speed_paths.tcl > $(HS_MEASURE)/shift.log 2>&1 || { tail -20 $(HS_MEASURE)/shift.log; exit 1; }
	python3 scripts/speed_table.py $(HS_MEASURE)/func.txt $(HS_MEASURE)/shift.txt > $(HS_MEASURE)/table.txt
	python3 scripts/speed_table.py --rst $(HS_MEASURE)/func.txt $(HS_MEASURE)/shift.txt > $(HS_MEASURE)/table.rst
	cat $(HS_MEASURE)/table.txt

# East port registers of the final layout: place, distance from the pin and
# slack of each port's worst path
hs-port-registers: $(HS_PNR)/final.def $(HS_PNR)/final.spef
	@mkdir -p $(HS_MEASURE)
	DEF=$(HS_PNR)/final.def SPEF=$(HS_PNR)/final.spef SDC=$(HS_SDC) CORNER=slow REPORT=$(HS_MEASURE)/port_registers.txt \
	  $(TIME_SESSION) scripts/port_registers.tcl > $(HS_MEASURE)/port_registers.log 2>&1 \
	  || { tail -20 $(HS_MEASURE)/port_registers.log; exit 1; }
	awk '!/^#/ && $$3 != "none" { count[$$2]++; sum[$$2] += $$6; if ($$6 > far[$$2]) far[$$2] = $$6; \
	  if (!($$2 in worst) || $$7 < worst[$$2]) worst[$$2] = $$7 } \
	  END { for (side in count) printf "%s: %d ports, register %.1f um from the pin on average, %.1f at most, worst slack %.1f ps\n", \
	  side, count[side], sum[side] / count[side], far[side], worst[side] }' $(HS_MEASURE)/port_registers.txt
