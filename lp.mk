# Foxglove-BRP release 1.3: the 1.2 function laid out anew for power
#
# The 1.3 sources are the 1.2 sources with the power patch applied after the
# two ECO patches, in a copy under the build folder. The layout runs the 1.0
# stages on that copy's synthesis, with the settings of flow/lp.mk over
# config.mk, its own clock tree stage and a spare cell stage after placement.
# Every file that it writes lies under build/lp, and every stamp is named
# lp_*, so that it can run beside the 1.0 to 1.2 chain.

LP := lp
LP_DIR := build/$(LP)
LP_SRC := $(LP_DIR)/src
LP_PATCH ?= lp/power.patch
LP_PATCHES = $(ECO2_PATCHES) $(LP_PATCH)
LP_DOCS := doc/specification.rst doc/microarchitecture.rst
LP_DESIGN := $(LP_SRC)/design.json
LP_SIGNOFF_CONFIG := signoff/$(TOP)-$(LP).toml
# LP_SIGNOFF_ARGS goes to the 1.3 configuration alone, after SIGNOFF_ARGS.
LP_SIGNOFF_ARGS ?=

.PHONY: lp-source lp-synth lp-floorplan lp-place lp-spares lp-cts lp-route lp-final lp-extract lp-gds lp-images \
  lp-layout lp-equivalence lp-early lp-check-targets lp-own-checks lp-probes lp-views lp-signoff lp-ci

# Source copy
# The bench and its cases come out exactly as those of 1.2, since the power
# patch changes only the RTL and the two documents. The 1.2 bench reads its
# cases from the 1.2 copy unless a run names other ones, so every 1.3 run
# names the 1.3 copy's.
STAMP_FILES_lp_source = $(ECO_COPIED) $(LP_DOCS) $(ECO2_PATCHES) $(LP_PATCH) scripts/eco_design.py \
  scripts/bench_cases.py
STAMP_TEXT_lp_source = $(LP) $(LP_PATCHES)

lp-source: $(LP_DESIGN)

$(LP_DESIGN): $(STAMPS)/lp_source.sum
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/doc
	cp -r rtl model tb tests design.json $(LP_SRC)/
	cp $(LP_DOCS) $(LP_SRC)/doc/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(LP_SRC) < $$patch; \
	done
	python3 $(LP_SRC)/tests/gen_cases.py > $(LP_SRC)/design.log 2>&1 || { tail -20 $(LP_SRC)/design.log; exit 1; }
	python3 scripts/eco_design.py $(LP_SRC) >> $(LP_SRC)/design.log
	python3 scripts/bench_cases.py $(LP_SRC) >> $(LP_SRC)/design.log

# Synthesis of the copy, with the 1.0 script and constraints
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))' 2>/dev/null)
LP_SYNTH := $(LP_DIR)/synth/$(TOP).synth.v
STAMP_FILES_lp_synth = $(LP_DESIGN) $(LP_RTL) $(CONSTRAINTS) tools/synth.tcl
STAMP_TEXT_lp_synth = $(SYNTH_VERSION)
$(STAMPS)/lp_synth.sum: $(LP_DESIGN)

lp-synth: $(LP_SYNTH)

$(LP_SYNTH): $(STAMPS)/lp_synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(LP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# Layout settings
# flow/lp.mk goes to the lp stages alone, through the environment, which
# the flow's settings take ahead of config.mk. The merged file serves the
# scripts that read settings from a file.
LP_CONFIG := flow/lp.mk
LP_SETTINGS := $(shell sed -nE "s/^[[:space:]]*(export[[:space:]]+)?([A-Z0-9_]+)[[:space:]]*\??=[[:space:]]*(.*[^[:space:]])?[[:space:]]*$$/\2='\3'/p" $(LP_CONFIG) 2>/dev/null)
LP_MERGED_CONFIG := $(LP_DIR)/config.mk

$(LP_MERGED_CONFIG): flow/config.mk $(LP_CONFIG)
	@mkdir -p $(@D)
	{ echo "# Layout settings of release 1.3, written by lp.mk: $(LP_CONFIG) over flow/config.mk"; \
	  awk 'function key(line) { \
	         if (!match(line, /^[ \t]*(export[ \t]+)?[A-Z0-9_]+[ \t]*\??=/)) return ""; \
	         line = substr(line, RSTART, RLENGTH); sub(/^[ \t]*(export[ \t]+)?/, "", line); sub(/[ \t]*\??=$$/, "", line); \
	         return line } \
	       FNR == NR { if (key($$0) != "") { given[key($$0)] = 1; print } next } \
	       key($$0) != "" && !(key($$0) in given)' $(LP_CONFIG) flow/config.mk; } > $@.new
	mv $@.new $@

# Layout stages
# The 1.0 list, with the spare cells between placement and the clock tree,
# whose stage starts from them (CTS_START in flow/lp.mk)
LP_PNR := $(LP_DIR)/pnr
LP_STAGES := $(patsubst place:8_place,place:8_place lp_spares:8_spares,$(LAYOUT_STAGES))
LP_ENV = RESULTS_DIR=$(LP_PNR) SYNTH_NETLIST=$(LP_SYNTH) $(LP_SETTINGS)

define lp_stage
STAMP_FILES_lp_$(call stage_name,$(1)) = flow/$(call stage_script,$(1)).tcl $(LAYOUT_COMMON) $(LP_CONFIG) $(2)
STAMP_TEXT_lp_$(call stage_name,$(1)) = $(LAYOUT_VERSION)
$(STAMPS)/lp_$(call stage_name,$(1)).sum: $(2)
$(LP_PNR)/$(call stage_name,$(1)).odb: $(STAMPS)/lp_$(call stage_name,$(1)).sum
	@mkdir -p $$(@D)
	$(LP_ENV) $(LAYOUT) flow/$(call stage_script,$(1)).tcl > $(LP_PNR)/$(call stage_name,$(1)).log 2>&1 \
	  || { tail -20 $(LP_PNR)/$(call stage_name,$(1)).log; exit 1; }
endef

previous := $(LP_SYNTH)
$(foreach stage,$(LP_STAGES),\
  $(eval $(call lp_stage,$(stage),$(previous)))\
  $(eval previous := $(LP_PNR)/$(call stage_name,$(stage)).odb))

lp-floorplan: $(LP_PNR)/5_pdn.odb
lp-place: $(LP_PNR)/8_place.odb
lp-spares: $(LP_PNR)/8_spares.odb
lp-cts: $(LP_PNR)/9_cts.odb
lp-route: $(LP_PNR)/10_route.odb
lp-final: $(LP_PNR)/final.def $(LP_PNR)/final.spef

$(LP_PNR)/final.def $(LP_PNR)/final.odb: $(LP_PNR)/11_final.odb ;
$(LP_PNR)/spares.txt: $(LP_PNR)/8_spares.odb ;
$(LP_PNR)/scan_chains.txt: $(LP_PNR)/7_stitch.odb ;

# Parasitics of the final database
STAMP_FILES_lp_extract = flow/extract.tcl flow/settings.tcl flow/config.mk $(LP_CONFIG) $(LP_PNR)/11_final.odb
STAMP_TEXT_lp_extract = $(LAYOUT_VERSION)
$(STAMPS)/lp_extract.sum: $(LP_PNR)/11_final.odb

lp-extract: $(LP_PNR)/final.spef

$(LP_PNR)/final.spef: $(STAMPS)/lp_extract.sum
	$(LP_ENV) $(LAYOUT) flow/extract.tcl > $(LP_PNR)/extract.log 2>&1 || { tail -20 $(LP_PNR)/extract.log; exit 1; }

# GDS and pictures
LP_GDS := $(LP_DIR)/gds/$(TOP).gds
LP_IMAGES := $(LP_PNR)/images/final.png $(LP_PNR)/images/congestion.png

lp-gds: $(LP_GDS)
lp-images: $(LP_IMAGES)

$(LP_GDS): $(LP_PNR)/final.def flow/gds.py $(LP_MERGED_CONFIG)
	@mkdir -p $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -r flow/gds.py -rd def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd config=$(LP_MERGED_CONFIG) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(LP_PNR)/images/final.png: $(LP_PNR)/final.def flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ $(LP_SETTINGS) $(DRAW) > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

$(LP_PNR)/images/congestion.png: $(LP_PNR)/10_route.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(LP_PNR)/10_global.def IMAGE_CONGESTION=1 IMAGE_FILE=$@ $(LP_SETTINGS) $(DRAW) > $(@:.png=.log) 2>&1 \
	  || { tail -20 $(@:.png=.log); exit 1; }

# Pictures for the documents, committed; remake them with make lp-doc-images.
# The second marks the clock gates: cyan those of the correlators, which 1.2
# has too, and yellow the others.
.PHONY: lp-doc-images
lp-doc-images: $(LP_PNR)/final.def flow/image.tcl flow/eco_image.tcl scripts/gate_picture.py
	@mkdir -p $(LP_PNR)/images doc/images
	IMAGE_DEF=$< IMAGE_FILE=$(LP_PNR)/images/plain.png IMAGE_PLAIN=1 $(LP_SETTINGS) $(DRAW) \
	  > $(LP_PNR)/images/doc.log 2>&1 || { tail -20 $(LP_PNR)/images/doc.log; exit 1; }
	convert $(LP_PNR)/images/plain.png -resize 760x -colors 64 doc/images/$(LP)_layout.png
	IMAGE_DEF=$< IMAGE_FILE=$(LP_PNR)/images/gates.png IMAGE_REGION=spares $(LP_SETTINGS) $(ECO_DRAW) \
	  > $(LP_PNR)/images/gates.log 2>&1 || { tail -20 $(LP_PNR)/images/gates.log; exit 1; }
	python3 scripts/gate_picture.py $< $(LP_PNR)/images/gates.png doc/images/$(LP)_gates.png

# Everything that the sign-off of 1.3 reads
lp-layout: $(LP_SYNTH) $(LP_PNR)/final.def $(LP_PNR)/final.spef $(LP_PNR)/spares.txt $(LP_GDS)

# Equivalence of the placed netlist with the 1.3 RTL, and early sign-off
$(LP_PNR)/%.v: $(LP_PNR)/%.odb
	$(call layout_netlist,$<,$@)

lp-equivalence: $(LP_PNR)/8_place.v $(LP_SYNTH)
	$(PROVE_EQUIVALENCE) $(LP_PNR)/8_place.v $(LP_DIR)/equivalence/placed $(LP_DIR)/synth/stages $(LP_RTL)

lp-early: $(LP_PNR)/8_place.odb
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_PNR)/8_place.def

# Floorplan and scan targets on the 1.3 settings. The outline is the one
# fixed at RTL freeze, so it binds in place of the 54% start.
FROZEN_CORE := 212.922 133.11
lp-check-targets: $(LP_PNR)/8_place.odb $(LP_MERGED_CONFIG)
	python3 scripts/check_floorplan.py --config $(LP_MERGED_CONFIG) --frozen-outline $(FROZEN_CORE) \
	  --floorplan $(LP_PNR)/4_scan.def \
	  --placed $(LP_PNR)/8_place.def

# Own checks
# The 1.0 checks on the final 1.3 layout and source copy, the clock and Gray
# checks timed on its extracted parasitics, and the lockstep runs with 1.2
LP_CHECKS := $(LP_DIR)/checks

lp-own-checks: lp-source
	status=0; \
	$(LP_SETTINGS) $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out check-targets,$(OWN_CHECKS))" \
	  CHECKS=$(LP_CHECKS) CHECK_STAMP=$(LP)_timing_checks CHECK_DEF=$(LP_PNR)/final.def \
	  CHECK_CHAINS=$(LP_PNR)/scan_chains.txt CHECK_RTL="$(LP_RTL)" CHECK_TB_DIR=$(LP_SRC)/tb || status=1; \
	$(MAKE) --no-print-directory lp-check-targets || status=1; \
	$(MAKE) --no-print-directory lp-probes || status=1; \
	$(MAKE) --no-print-directory lp-lockstep || status=1; \
	exit $$status

# Coincidence probes of the 1.2 bench on the 1.3 RTL, as for 1.2
LP_PROBES := $(LP_CHECKS)/probes

lp-probes: lp-source
	rm -rf $(LP_PROBES)
	mkdir -p $(LP_PROBES)
	for seed in $(PROBE_SEEDS); do \
	  { $(SIMULATE) $(SIMULATE_DEFINE)FOXGLOVE_BRP_PROBES $(LP_RTL) models/*.v \
	      $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(LP_SRC)/tb/foxglove_brp_tb.sv --top foxglove_brp_tb \
	      +test=readback +seed=$$seed +cases=$(LP_SRC)/tests/cases > $(LP_PROBES)/readback_seed$$seed.log 2>&1; \
	    echo $$? > $(LP_PROBES)/readback_seed$$seed.rc; } & \
	done; wait
	status=0; \
	for seed in $(PROBE_SEEDS); do \
	  log=$(LP_PROBES)/readback_seed$$seed.log; \
	  if [ "$$(cat $(LP_PROBES)/readback_seed$$seed.rc)" != 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    echo "lp-probes: seed $$seed failed"; grep -m 3 'BENCH FAIL' $$log || tail -5 $$log; status=1; \
	  elif [ "$$(grep -c '^BENCH coincide' $$log)" -ne $(PROBE_COUNT) ]; then \
	    echo "lp-probes: seed $$seed: $(PROBE_COUNT) coincidence lines expected"; grep '^BENCH coincide' $$log; status=1; \
	  else \
	    echo "seed $$seed: $$(grep '^BENCH coincide' $$log | sed -E 's/.* in cycle ([0-9]+)$$/\1/' | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$status = 0
	@echo "lp-probes: pass, every aimed clear met its event at seeds $(PROBE_SEEDS)"

# Views of the final 1.3 layout, with its spare list
STAMP_FILES_lp_views += $(LP_CONFIG)

lp-views: $(LP_PNR)/spares.txt $(LP_GDS)
	$(LP_SETTINGS) $(MAKE) --no-print-directory views VIEW_DIR=$(LP_DIR)/views VIEW_SOURCE=$(LP_PNR) \
	  VIEW_GDS=$(LP_GDS) VIEW_SPARES=$(LP_PNR)/spares.txt VIEW_STAMP=$(LP)_views

# Abstract and models against the 1.2 views, which chip integration has:
# the pins must be the same, the timing models are taken again
.PHONY: lp-view-compare
lp-view-compare:
	$(MAKE) --no-print-directory eco2-views lp-views
	python3 scripts/compare_abstract.py $(ECO2_DIR)/views $(LP_DIR)/views | tee $(LP_DIR)/views/compare.txt

# Power against 1.2, from the two sign-off runs' power tables
.PHONY: lp-power-compare
lp-power-compare:
	python3 scripts/power_compare.py build/signoff/$(TOP)-$(ECO2)/power/instances.tsv \
	  build/signoff/$(TOP)-$(LP)/power/instances.tsv --def $(ECO2_DIR)/pnr/final.def $(LP_PNR)/final.def \
	  --names 1.2 1.3 > $(LP_DIR)/power_compare.txt.new
	mv $(LP_DIR)/power_compare.txt.new $(LP_DIR)/power_compare.txt
	head -8 $(LP_DIR)/power_compare.txt

# Sign-off
# The command, then the own checks and the views, which run also when it fails
lp-signoff: lp-layout
	status=0; \
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(LP_SIGNOFF_ARGS) || status=1; \
	$(MAKE) lp-own-checks || status=1; \
	$(MAKE) lp-views || status=1; \
	$(MAKE) lp-view-compare || status=1; \
	$(MAKE) lp-power-compare || status=1; \
	exit $$status

# Continuous integration of 1.3: the bench on its source copy, and the flow
# through placement with its equivalence, floorplan targets and early sign-off
lp-ci:
	status=0; \
	$(MAKE) lp-source && signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench -j 4 || status=1; \
	$(MAKE) lp-place && $(MAKE) -k lp-check-targets lp-equivalence lp-early || status=1; \
	exit $$status
