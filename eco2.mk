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

# Patch
# The 1.1 and 1.2 syntheses are compared register by register with the 1.1
# loop, whose comparisons name the changed end points and give a witness for
# each. The patch itself is made on the 1.1 layout netlist from spare cells.
ECO2_PATCH_DIR := $(ECO2_DIR)/patch
ECO2_PATCH_TCL := $(ECO2_PATCH_DIR)/patch.tcl
ECO2_BASE := build/$(ECO)/pnr
ECO2_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

$(ECO2_BASE)/final.v: $(ECO2_BASE)/final.odb
	$(call layout_netlist,$<,$@)

STAMP_FILES_eco2_compare = scripts/eco_patch.py $(ECO_SYNTH) $(ECO2_SYNTH) $(ECO2_BASE)/final.v
STAMP_TEXT_eco2_compare = $(ECO2) $(COMPARE_NETLISTS)
$(STAMPS)/eco2_compare.sum: $(ECO_SYNTH) $(ECO2_SYNTH) $(ECO2_BASE)/final.v

$(ECO2_DIR)/compare/patch.txt: $(STAMPS)/eco2_compare.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO_SYNTH) --new $(ECO2_SYNTH) --layout $(ECO2_BASE)/final.v \
	  --lef $(ECO_LEFS) --compare "$(COMPARE_NETLISTS)" --work $(@D) --prefix $(ECO2)_ \
	  --tcl $(@D)/cones.tcl --report $@.new > $(@D)/compare.log 2>&1 || { tail -20 $(@D)/compare.log; exit 1; }
	mv $@.new $@
	tail -1 $(@D)/compare.log

# Arrival and slack of every net of 1.1 at the slow corner, by which the
# patch chooses among equal nets and where the new signal enters
ECO2_NET_TIMING := $(ECO2_DIR)/compare/net_timing.txt
STAMP_FILES_eco2_net_timing = scripts/net_timing.tcl constraints/func.sdc $(ECO2_BASE)/final.def $(ECO2_BASE)/final.spef
STAMP_TEXT_eco2_net_timing = $(LAYOUT_VERSION)
$(STAMPS)/eco2_net_timing.sum: $(ECO2_BASE)/final.def $(ECO2_BASE)/final.spef

$(ECO2_NET_TIMING): $(STAMPS)/eco2_net_timing.sum $(ECO2_DIR)/compare/patch.txt
	DEF=$(ECO2_BASE)/final.def SPEF=$(ECO2_BASE)/final.spef MODE=func CORNER=slow REPORT=$@ \
	  $(TIME_SESSION) scripts/net_timing.tcl > $(@D)/net_timing.log 2>&1 || { tail -20 $(@D)/net_timing.log; exit 1; }

STAMP_FILES_eco2_patch = scripts/eco2_patch.py scripts/eco_patch.py $(ECO2_DIR)/compare/patch.txt $(ECO2_SYNTH) \
  $(ECO2_BASE)/final.v $(ECO2_BASE)/final.def $(ECO2_BASE)/spares.txt $(ECO2_NET_TIMING)
STAMP_TEXT_eco2_patch = $(ECO2)
$(STAMPS)/eco2_patch.sum: $(ECO2_DIR)/compare/patch.txt $(ECO2_BASE)/final.def $(ECO2_BASE)/spares.txt $(ECO2_NET_TIMING)

.PHONY: eco2-patch
eco2-patch: $(ECO2_PATCH_TCL)

$(ECO2_PATCH_TCL): $(STAMPS)/eco2_patch.sum
	rm -rf $(ECO2_PATCH_DIR)
	mkdir -p $(ECO2_PATCH_DIR)
	python3 scripts/eco2_patch.py --compare $(ECO2_DIR)/compare/compare_* --new $(ECO2_SYNTH) \
	  --layout $(ECO2_BASE)/final.v --def $(ECO2_BASE)/final.def --spares $(ECO2_BASE)/spares.txt \
	  --liberty $(ECO2_LIBERTY) --lef $(ECO_LEFS) --timing $(ECO2_NET_TIMING) --prefix $(ECO2)_ \
	  --tcl $@.new --report $(ECO2_PATCH_DIR)/patch.txt \
	  --netlist $(ECO2_PATCH_DIR)/patched.v > $(ECO2_PATCH_DIR)/patch.log 2>&1 || { tail -20 $(ECO2_PATCH_DIR)/patch.log; exit 1; }
	mv $@.new $@
	tail -1 $(ECO2_PATCH_DIR)/patch.log

# How early the read clear can reach the counters from the nets of 1.1: the
# required times where the patch moved the clear, the existing nets that
# carry its literals, and the gates that a spare tree adds on top
ECO2_BOUND := $(ECO2_DIR)/bound
STAMP_FILES_eco2_bound = scripts/eco2_bound.py scripts/pin_timing.tcl scripts/eco2_patch.py constraints/func.sdc \
  $(ECO2_PATCH_DIR)/patch.txt $(ECO2_BASE)/final.v $(ECO2_BASE)/final.def $(ECO2_BASE)/final.spef \
  $(ECO2_BASE)/spares.txt $(ECO2_NET_TIMING)
STAMP_TEXT_eco2_bound = $(LAYOUT_VERSION)
$(STAMPS)/eco2_bound.sum: $(ECO2_PATCH_TCL) $(ECO2_BASE)/final.spef

.PHONY: eco2-bound
eco2-bound: $(ECO2_BOUND)/bound.txt
	tail -1 $<

$(ECO2_BOUND)/bound.txt: $(STAMPS)/eco2_bound.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/eco2_bound.py pins --patch $(ECO2_PATCH_DIR)/patch.txt --layout $(ECO2_BASE)/final.v \
	  --lef $(ECO_LEFS) --out $(@D)/pins.txt
	DEF=$(ECO2_BASE)/final.def SPEF=$(ECO2_BASE)/final.spef MODE=func CORNER=slow PINS=$(@D)/pins.txt \
	  REPORT=$(@D)/pin_timing.txt $(TIME_SESSION) scripts/pin_timing.tcl > $(@D)/pin_timing.log 2>&1 \
	  || { tail -20 $(@D)/pin_timing.log; exit 1; }
	python3 scripts/eco2_bound.py report --patch $(ECO2_PATCH_DIR)/patch.txt --layout $(ECO2_BASE)/final.v \
	  --def $(ECO2_BASE)/final.def --spares $(ECO2_BASE)/spares.txt --liberty $(ECO2_LIBERTY) --lef $(ECO_LEFS) \
	  --timing $(ECO2_NET_TIMING) --pins $(@D)/pin_timing.txt > $@.new
	mv $@.new $@

# The release patch
# The default patch above ORs the read clear into the write clear, whose
# loads zero the count inputs of the dropped_count adder, so the clear
# crosses the whole carry chain and misses setup by about 190 ps.
# scripts/eco2_select.py takes the clear of either kind near the end points
# instead: a carry select at bit ECO2_SELECT_BIT of the adder, the low sums
# under a clear from spare XORs, the other two counters' clear from the
# inverted write clear's loads, the clear's critical gates in the group
# beside the adder. It reads the default patch for the write clear and the
# ID fix, and the 1.1 timing of the pins near the counters.
ECO2_SELECT_BIT := 4
ECO2_RELEASE_DIR := $(ECO2_DIR)/select
ECO2_RELEASE_TCL := $(ECO2_RELEASE_DIR)/patch.tcl
ECO2_RELEASE_REPORT := $(ECO2_RELEASE_DIR)/patch.txt
STAMP_FILES_eco2_release_patch = scripts/eco2_select.py scripts/eco2_bound.py scripts/eco2_patch.py scripts/eco2_tree.py \
  scripts/eco_patch.py scripts/pin_timing.tcl constraints/func.sdc $(ECO2_PATCH_TCL) $(ECO2_PATCH_DIR)/patch.txt \
  $(ECO2_SYNTH) $(ECO2_BASE)/final.v $(ECO2_BASE)/final.def $(ECO2_BASE)/final.spef $(ECO2_BASE)/spares.txt \
  $(ECO2_NET_TIMING)
STAMP_TEXT_eco2_release_patch = $(ECO2) $(ECO2_SELECT_BIT) $(LAYOUT_VERSION)
$(STAMPS)/eco2_release_patch.sum: $(ECO2_PATCH_TCL) $(ECO2_SYNTH) $(ECO2_BASE)/final.spef $(ECO2_NET_TIMING)

.PHONY: eco2-release-patch
eco2-release-patch: $(ECO2_RELEASE_TCL)

$(ECO2_RELEASE_TCL): $(STAMPS)/eco2_release_patch.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/eco2_select.py pins --layout $(ECO2_BASE)/final.v --lef $(ECO_LEFS) --out $(@D)/pins.txt
	DEF=$(ECO2_BASE)/final.def SPEF=$(ECO2_BASE)/final.spef MODE=func CORNER=slow PINS=$(@D)/pins.txt \
	  REPORT=$(@D)/pin_timing.txt $(TIME_SESSION) scripts/pin_timing.tcl \
	  > $(@D)/pin_timing.log 2>&1 || { tail -20 $(@D)/pin_timing.log; exit 1; }
	python3 scripts/eco2_select.py patch --layout $(ECO2_BASE)/final.v --new $(ECO2_SYNTH) --def $(ECO2_BASE)/final.def \
	  --spares $(ECO2_BASE)/spares.txt --liberty $(ECO2_LIBERTY) --lef $(ECO_LEFS) --timing $(ECO2_NET_TIMING) \
	  --pins $(@D)/pin_timing.txt --patch $(ECO2_PATCH_TCL) --patch-report $(ECO2_PATCH_DIR)/patch.txt \
	  --compare $(ECO2_DIR)/compare/compare_* --prefix $(ECO2)_ --select-bit $(ECO2_SELECT_BIT) \
	  --tcl $@.new --report $(ECO2_RELEASE_REPORT) > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	mv $@.new $@
	tail -1 $(@D)/patch.log

# Metal-only layout
# The release patch rewires spare cells on the final 1.1 database. Only the nets whose
# pins changed lose their wiring; they are routed in a scratch session where
# every other net is held as special wiring, on the lowest top layer that
# routes clean, and spliced back into the patched DEF.
ECO2_PNR := $(ECO2_DIR)/pnr
ECO2_START := $(ECO_PNR)/final.odb
ECO2_THREADS := 4

.PHONY: eco2-patched eco2-final eco2-extract eco2-gds

STAMP_FILES_eco2_patched = flow/eco2_patch.tcl flow/settings.tcl flow/config.mk $(ECO2_START) $(ECO2_RELEASE_TCL)
STAMP_TEXT_eco2_patched = $(LAYOUT_VERSION) $(ECO2_THREADS)
$(STAMPS)/eco2_patched.sum: $(ECO2_START) $(ECO2_RELEASE_TCL)

eco2-patched: $(ECO2_PNR)/13_patched.def

$(ECO2_PNR)/13_patched.def $(ECO2_PNR)/13_patched_nets.txt: LAYOUT_THREADS = $(ECO2_THREADS)
$(ECO2_PNR)/13_patched_nets.txt $(ECO2_PNR)/13_patched_pins.txt $(ECO2_PNR)/13_patched_vias.txt: $(ECO2_PNR)/13_patched.def ;

# The start must be the 1.1 that shipped: its layout is checked against the
# digest in runs/ before the patch goes in.
$(ECO2_DIR)/start_checked.txt: $(ECO2_START) $(ECO_PNR)/final.def $(ECO_GDS) $(RELEASE_DIGEST) scripts/layout_digest.py
	@mkdir -p $(@D)
	python3 scripts/layout_digest.py check $(ECO_PNR)/final.def $(ECO_GDS) $(RELEASE_DIGEST) > $@.new 2>&1 \
	  || { tail -30 $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

$(ECO2_PNR)/13_patched.def: $(STAMPS)/eco2_patched.sum | $(ECO2_DIR)/start_checked.txt
	@mkdir -p $(@D)
	RESULTS_DIR=$(ECO2_PNR) ECO2_START=$(ECO2_START) ECO2_PATCH=$(ECO2_RELEASE_TCL) $(LAYOUT) flow/eco2_patch.tcl \
	  > $(ECO2_PNR)/13_patched.log 2>&1 || { tail -20 $(ECO2_PNR)/13_patched.log; exit 1; }
	cat $(ECO2_PNR)/13_patched_record.txt

# Kept wiring
# Each touched net's old wiring stays, for the net that now holds most of
# its pins; only its first-layer vias on the pins that went elsewhere are
# cut. The router then joins the new pins to it, so that the layers that the
# old wiring reached above the new wiring keep their masks.
# Wiring up to ECO2_REUSE_ABOVE is drawn anew anyway, since the new wiring
# needs those layers, so only wiring that reaches above it is kept.
# The release patch touches 71 nets, and with their wiring above M4 kept
# five pins had no access point in the scratch session (FA sum outputs,
# final gates' sum inputs and the write clear's inverter, under kept
# shapes of other nets), on every top layer up to M7. So the release
# routes every touched net anew: wiring is kept only above M9, which none
# has, and the masks up to M7 are cut again (the frozen layers of the 1.2
# configuration start at V7).
ECO2_REUSE_ABOVE := M9
STAMP_FILES_eco2_reuse = scripts/eco2_wiring.py $(ECO_PNR)/final.def $(addprefix $(ECO2_PNR)/13_patched, .def _nets.txt _pins.txt _vias.txt)
STAMP_TEXT_eco2_reuse = $(ECO2) $(ECO2_REUSE_ABOVE)
$(STAMPS)/eco2_reuse.sum: $(ECO2_PNR)/13_patched.def

$(ECO2_PNR)/13_reuse.def: $(STAMPS)/eco2_reuse.sum
	python3 scripts/eco2_wiring.py reuse --start $(ECO_PNR)/final.def --patched $(ECO2_PNR)/13_patched.def \
	  --pins $(ECO2_PNR)/13_patched_pins.txt --nets $(ECO2_PNR)/13_patched_nets.txt \
	  --vias $(ECO2_PNR)/13_patched_vias.txt --out $@.new --reuse $(ECO2_PNR)/13_reuse.txt \
	  --nets-out $(ECO2_PNR)/13_reuse_nets.txt --record $(ECO2_PNR)/13_reuse_record.txt --above $(ECO2_REUSE_ABOVE)
	mv $@.new $@
$(ECO2_PNR)/13_reuse.txt $(ECO2_PNR)/13_reuse_nets.txt: $(ECO2_PNR)/13_reuse.def ;

# Scratch routing of the touched nets
STAMP_FILES_eco2_route = flow/eco2_route.tcl flow/settings.tcl flow/config.mk \
  $(addprefix $(ECO2_PNR)/13_reuse, .def .txt _nets.txt)
STAMP_TEXT_eco2_route = $(LAYOUT_VERSION) $(ECO2_THREADS)
$(STAMPS)/eco2_route.sum: $(addprefix $(ECO2_PNR)/13_reuse, .def .txt _nets.txt)

$(ECO2_PNR)/14_route.def: LAYOUT_THREADS = $(ECO2_THREADS)
$(ECO2_PNR)/14_route.def: $(STAMPS)/eco2_route.sum
	rm -f $(ECO2_PNR)/14_route_*.rpt
	RESULTS_DIR=$(ECO2_PNR) ECO2_ROUTE_DEF=13_reuse.def ECO2_ROUTE_NETS=13_reuse_nets.txt ECO2_REUSE=13_reuse.txt \
	  $(LAYOUT) flow/eco2_route.tcl > $(ECO2_PNR)/14_route.log 2>&1 \
	  || { tail -20 $(ECO2_PNR)/14_route.log; cat $(ECO2_PNR)/14_route_record.txt; exit 1; }
	cat $(ECO2_PNR)/14_route_record.txt

# Splice, and the final database
# The database is read back and every net outside the touched ones is
# compared with the 1.1 DEF, together with cells and pins. Any difference
# stops the build; final_wiring.txt names the nets.
STAMP_FILES_eco2_splice = scripts/eco2_wiring.py $(ECO2_PNR)/13_reuse.def $(ECO2_PNR)/13_reuse.txt $(ECO2_PNR)/14_route.def
STAMP_TEXT_eco2_splice = $(ECO2)
$(STAMPS)/eco2_splice.sum: $(ECO2_PNR)/14_route.def

$(ECO2_PNR)/final.def: $(STAMPS)/eco2_splice.sum
	python3 scripts/eco2_wiring.py splice --patched $(ECO2_PNR)/13_reuse.def --routed $(ECO2_PNR)/14_route.def \
	  --nets $(ECO2_PNR)/13_patched_nets.txt --reuse $(ECO2_PNR)/13_reuse.txt --out $@

STAMP_FILES_eco2_finish = flow/eco2_finish.tcl flow/settings.tcl flow/config.mk scripts/eco2_wiring.py \
  $(ECO2_START) $(ECO_PNR)/final.def $(ECO2_PNR)/final.def
STAMP_TEXT_eco2_finish = $(LAYOUT_VERSION) $(ECO2_THREADS)
$(STAMPS)/eco2_finish.sum: $(ECO2_START) $(ECO_PNR)/final.def $(ECO2_PNR)/final.def

eco2-final: $(ECO2_PNR)/final.def $(ECO2_PNR)/final.odb

$(ECO2_PNR)/final.odb: LAYOUT_THREADS = $(ECO2_THREADS)
$(ECO2_PNR)/final.odb: $(STAMPS)/eco2_finish.sum
	RESULTS_DIR=$(ECO2_PNR) ECO2_START=$(ECO2_START) $(LAYOUT) flow/eco2_finish.tcl > $(ECO2_PNR)/final.log 2>&1 \
	  || { tail -20 $(ECO2_PNR)/final.log; exit 1; }
	python3 scripts/eco2_wiring.py compare --start $(ECO_PNR)/final.def --final $(ECO2_PNR)/final_readback.def \
	  --nets $(ECO2_PNR)/13_patched_nets.txt --report $(ECO2_PNR)/final_wiring.txt
	tail -1 $(ECO2_PNR)/final_wiring.txt

# Parasitics of the final database
STAMP_FILES_eco2_extract_final = flow/eco_extract.tcl flow/settings.tcl flow/config.mk $(ECO2_PNR)/final.odb
STAMP_TEXT_eco2_extract_final = $(LAYOUT_VERSION) $(ECO2_THREADS)
$(STAMPS)/eco2_extract_final.sum: $(ECO2_PNR)/final.odb

eco2-extract: $(ECO2_PNR)/final.spef

$(ECO2_PNR)/final.spef: LAYOUT_THREADS = $(ECO2_THREADS)
$(ECO2_PNR)/final.spef: $(STAMPS)/eco2_extract_final.sum
	RESULTS_DIR=$(ECO2_PNR) EXTRACT_STAGE=final $(LAYOUT) flow/eco_extract.tcl > $(ECO2_PNR)/extract.log 2>&1 \
	  || { tail -20 $(ECO2_PNR)/extract.log; exit 1; }

# GDS, from the DEF that passed the comparison
ECO2_GDS := $(ECO2_DIR)/gds/$(TOP).gds
eco2-gds: $(ECO2_GDS)

$(ECO2_GDS): $(ECO2_PNR)/final.def $(ECO2_PNR)/final.odb flow/gds.py flow/config.mk
	@mkdir -p $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -r flow/gds.py -rd def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd config=flow/config.mk > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# Own checks
# The 1.0 checks on the 1.2 layout and source copy, and the slack of the
# changed end points in the project's own timing sessions
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_SLACK_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(ECO2_CHECKS)/slack/endpoints_$(mode)_$(corner).rpt))

.PHONY: eco2-own-checks eco2-slack eco2-views

# The 1.2 views, from its final layout, with the spare list marking the
# spares it used and the list of masks to cut again
eco2-views: $(ECO2_DIR)/pnr/spares.txt $(ECO2_DIR)/masks.txt $(ECO2_DIR)/spares_used.txt
	$(MAKE) --no-print-directory views VIEW_DIR=$(ECO2_DIR)/views VIEW_SOURCE=$(ECO2_DIR)/pnr \
	  VIEW_GDS=$(ECO2_GDS) VIEW_SPARES=$(ECO2_DIR)/pnr/spares.txt VIEW_STAMP=$(ECO2)_views
	cp $(ECO2_DIR)/masks.txt $(ECO2_DIR)/views/$(TOP).masks.txt

# The spares that the patch used, with group, place and longest new net
$(ECO2_DIR)/spares_used.txt: $(ECO2_RELEASE_REPORT) $(ECO2_PNR)/final.odb scripts/eco2_spare_record.py
	python3 scripts/eco2_spare_record.py --report $(ECO2_RELEASE_REPORT) --wiring $(ECO2_PNR)/final_wiring.txt --out $@.new
	mv $@.new $@

eco2-own-checks: eco2-source
	status=0; \
	$(MAKE) --no-print-directory own-checks CHECKS=$(ECO2_CHECKS) CHECK_STAMP=$(ECO2)_timing_checks \
	  CHECK_DEF=$(ECO2_DIR)/pnr/final.def CHECK_PLACED=$(ECO2_DIR)/pnr/final.def \
	  CHECK_RTL="$(ECO2_RTL)" CHECK_TB_DIR=$(ECO2_SRC)/tb || status=1; \
	$(MAKE) --no-print-directory eco2-slack || status=1; \
	$(MAKE) --no-print-directory eco2-masks || status=1; \
	$(MAKE) --no-print-directory eco2-probes || status=1; \
	$(MAKE) --no-print-directory eco2-view-compare || status=1; \
	exit $$status

$(ECO2_PATCH_DIR)/endpoints.txt: $(ECO2_PATCH_TCL)
	grep -E '^  \S+/D$$' $(ECO2_PATCH_DIR)/patch.txt | sed 's/^ *//' > $@
	test -s $@

STAMP_FILES_eco2_slack = scripts/endpoint_slack.tcl $(CONSTRAINTS) $(ECO2_DIR)/pnr/final.def $(ECO2_DIR)/pnr/final.spef \
  $(ECO2_PATCH_DIR)/endpoints.txt
STAMP_TEXT_eco2_slack = $(LAYOUT_VERSION)
$(STAMPS)/eco2_slack.sum: $(ECO2_DIR)/pnr/final.def $(ECO2_DIR)/pnr/final.spef $(ECO2_PATCH_DIR)/endpoints.txt

$(ECO2_CHECKS)/slack/sessions.done: $(STAMPS)/eco2_slack.sum
	@mkdir -p $(@D)
	rm -f $@ $(ECO2_SLACK_REPORTS)
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    DEF=$(ECO2_DIR)/pnr/final.def SPEF=$(ECO2_DIR)/pnr/final.spef MODE=$$mode CORNER=$$corner \
	      ENDPOINTS=$(ECO2_PATCH_DIR)/endpoints.txt REPORT=$(@D)/endpoints_$${mode}_$$corner.rpt \
	      $(TIME_SESSION) scripts/endpoint_slack.tcl > $(@D)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	touch $@

eco2-slack: $(ECO2_CHECKS)/slack/sessions.done
	python3 scripts/endpoint_summary.py $(ECO2_SLACK_REPORTS) | tee $(ECO2_CHECKS)/slack/endpoints.txt

# Coincidence probes of the bench
# Sign-off's bench may not reach inside the design, so the runs whose events
# are aimed at the cycle of a clear of ERRORS are repeated on the RTL with
# the probes on the host's signals, which must see every aim met. The aims
# hold one idle count for each of the seeds 1 to 7, and every seed runs.
ECO2_PROBES := $(ECO2_CHECKS)/probes
PROBE_COUNT := 7
PROBE_SEEDS := 1 2 3 4 5 6 7

.PHONY: eco2-probes eco2-aims
eco2-probes: eco2-source
	rm -rf $(ECO2_PROBES)
	mkdir -p $(ECO2_PROBES)
	for seed in $(PROBE_SEEDS); do \
	  { $(SIMULATE) $(SIMULATE_DEFINE)FOXGLOVE_BRP_PROBES $(ECO2_RTL) models/*.v \
	      $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO2_SRC)/tb/foxglove_brp_tb.sv --top foxglove_brp_tb \
	      +test=readback +seed=$$seed > $(ECO2_PROBES)/readback_seed$$seed.log 2>&1; \
	    echo $$? > $(ECO2_PROBES)/readback_seed$$seed.rc; } & \
	done; wait
	status=0; \
	for seed in $(PROBE_SEEDS); do \
	  log=$(ECO2_PROBES)/readback_seed$$seed.log; \
	  if [ "$$(cat $(ECO2_PROBES)/readback_seed$$seed.rc)" != 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    echo "eco2-probes: seed $$seed failed"; grep -m 3 'BENCH FAIL' $$log || tail -5 $$log; status=1; \
	  elif [ "$$(grep -c '^BENCH coincide' $$log)" -ne $(PROBE_COUNT) ]; then \
	    echo "eco2-probes: seed $$seed: $(PROBE_COUNT) coincidence lines expected"; grep '^BENCH coincide' $$log; status=1; \
	  else \
	    echo "seed $$seed: $$(grep '^BENCH coincide' $$log | sed -E 's/.* in cycle ([0-9]+)$$/\1/' | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$status = 0
	@echo "eco2-probes: pass, every aimed clear met its event at seeds $(PROBE_SEEDS)"

# The aims' idle counts against fresh traces at every seed (Verilator, as
# sign-off's bench); fails when the table in the generator differs
eco2-aims: eco2-source
	rm -rf $(ECO2_CHECKS)/aims
	python3 $(ECO2_SRC)/tests/take_aims.py --rtl $(ECO2_RTL) --models models/*.v \
	  --cell-model $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --work $(ECO2_CHECKS)/aims \
	  > $(ECO2_CHECKS)/aims.log 2>&1 || { grep -v '^  \|^readback:' $(ECO2_CHECKS)/aims.log | tail -20; exit 1; }
	grep -v '^  \|^readback:' $(ECO2_CHECKS)/aims.log | tail -5

# Pictures of the change for the documents, committed; remake them with
# make eco2-doc-images. The used spares are yellow and the cells whose pins
# moved onto their outputs cyan.
ECO2_USED = $(shell awk '/^spares used/{on=1; next} /^load pins moved/{on=0} on && $$1 ~ /^spare_/ {print $$1}' $(ECO2_RELEASE_REPORT))
ECO2_MOVED = $(shell awk '/^load pins moved/{on=1; next} on && NF == 3 {split($$1, part, "/"); print part[1]}' $(ECO2_RELEASE_REPORT) | sort -u)

.PHONY: eco2-doc-images
eco2-doc-images: $(ECO2_PNR)/final.def flow/eco_image.tcl scripts/eco_picture.py
	@mkdir -p $(ECO2_DIR)/images doc/images
	test -n "$(ECO2_USED)"
	IMAGE_DEF=$< IMAGE_FILE=$(ECO2_DIR)/images/patch.png IMAGE_REGION=patch IMAGE_CELLS="$(ECO2_USED) $(ECO2_MOVED)" \
	  $(ECO_DRAW) > $(ECO2_DIR)/images/patch.log 2>&1 || { tail -20 $(ECO2_DIR)/images/patch.log; exit 1; }
	python3 scripts/eco_picture.py $< $(ECO2_DIR)/images/patch.png doc/images/$(ECO2)_patch.png \
	  $(foreach cell,$(ECO2_USED),$(cell)=yellow) $(foreach cell,$(ECO2_MOVED),$(cell)=cyan)

# Abstract and timing models against 1.1's views, which chip integration
# already has: what it must judge again
.PHONY: eco2-view-compare
eco2-view-compare:
	$(MAKE) --no-print-directory eco-views eco2-views
	python3 scripts/compare_views.py $(ECO_DIR)/views $(ECO2_DIR)/views | tee $(ECO2_DIR)/views/compare.txt

# Trial of a read clear rebuilt from the earliest nets of 1.1
# The patch of scripts/eco2_tree.py goes through the same metal-only stages
# in a folder of its own, and the changed end points are timed at SS and FF.
# It is not part of the release flow, and nothing else reads its results.
ECO2_TREE := build/eco2_tree

.PHONY: eco2-tree-trial
eco2-tree-trial: eco2-bound $(ECO2_SYNTH) $(ECO2_PATCH_DIR)/endpoints.txt | $(ECO2_DIR)/start_checked.txt
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)/patch $(ECO2_TREE)/pnr
	python3 scripts/eco2_tree.py --layout $(ECO2_BASE)/final.v --new $(ECO2_SYNTH) --def $(ECO2_BASE)/final.def \
	  --spares $(ECO2_BASE)/spares.txt --liberty $(ECO2_LIBERTY) --lef $(ECO_LEFS) --timing $(ECO2_NET_TIMING) \
	  --pins $(ECO2_BOUND)/pin_timing.txt --patch $(ECO2_PATCH_TCL) --patch-report $(ECO2_PATCH_DIR)/patch.txt \
	  --prefix $(ECO2)_ --tcl $(ECO2_TREE)/patch/patch.tcl --report $(ECO2_TREE)/patch/patch.txt
	RESULTS_DIR=$(ECO2_TREE)/pnr ECO2_START=$(ECO2_START) ECO2_PATCH=$(ECO2_TREE)/patch/patch.tcl \
	  $(LAYOUT) flow/eco2_patch.tcl > $(ECO2_TREE)/pnr/13_patched.log 2>&1 || { tail -20 $(ECO2_TREE)/pnr/13_patched.log; exit 1; }
	RESULTS_DIR=$(ECO2_TREE)/pnr $(LAYOUT) flow/eco2_route.tcl > $(ECO2_TREE)/pnr/14_route.log 2>&1 \
	  || { tail -20 $(ECO2_TREE)/pnr/14_route.log; exit 1; }
	python3 scripts/eco2_wiring.py splice --patched $(ECO2_TREE)/pnr/13_patched.def \
	  --routed $(ECO2_TREE)/pnr/14_route.def --nets $(ECO2_TREE)/pnr/13_patched_nets.txt --out $(ECO2_TREE)/pnr/final.def
	RESULTS_DIR=$(ECO2_TREE)/pnr ECO2_START=$(ECO2_START) $(LAYOUT) flow/eco2_finish.tcl \
	  > $(ECO2_TREE)/pnr/final.log 2>&1 || { tail -20 $(ECO2_TREE)/pnr/final.log; exit 1; }
	python3 scripts/eco2_wiring.py compare --start $(ECO_PNR)/final.def --final $(ECO2_TREE)/pnr/final_readback.def \
	  --nets $(ECO2_TREE)/pnr/13_patched_nets.txt --report $(ECO2_TREE)/pnr/final_wiring.txt
	RESULTS_DIR=$(ECO2_TREE)/pnr EXTRACT_STAGE=final $(LAYOUT) flow/eco_extract.tcl \
	  > $(ECO2_TREE)/pnr/extract.log 2>&1 || { tail -20 $(ECO2_TREE)/pnr/extract.log; exit 1; }
	for corner in $(CHECK_CORNERS); do \
	  DEF=$(ECO2_TREE)/pnr/final.def SPEF=$(ECO2_TREE)/pnr/final.spef MODE=func CORNER=$$corner \
	    ENDPOINTS=$(ECO2_PATCH_DIR)/endpoints.txt REPORT=$(ECO2_TREE)/endpoints_func_$$corner.rpt \
	    $(TIME_SESSION) scripts/endpoint_slack.tcl > $(ECO2_TREE)/func_$$corner.log 2>&1 \
	    || { tail -20 $(ECO2_TREE)/func_$$corner.log; exit 1; }; \
	done
	tail -4 $(ECO2_TREE)/pnr/14_route_record.txt
	tail -2 $(ECO2_TREE)/pnr/final_wiring.txt
	python3 scripts/endpoint_summary.py $(ECO2_TREE)/endpoints_func_*.rpt | tee $(ECO2_TREE)/endpoints.txt

# Trial of the release patch with other settings
# scripts/eco2_select.py, as in the release patch, taken through the
# metal-only stages in a folder of its own and timed at SS and FF, for
# another select bit (make eco2-select-trial ECO2_SELECT_BIT=5) or another
# wiring kept (ECO2_SELECT_REUSE_ABOVE=M4). It is not part of the release
# flow, and nothing else reads its results.
ECO2_SELECT := build/eco2_select
ECO2_SELECT_REUSE_ABOVE := M9

.PHONY: eco2-select-trial
eco2-select-trial: LAYOUT_THREADS = $(ECO2_THREADS)
eco2-select-trial: $(ECO2_SYNTH) $(ECO2_PATCH_DIR)/endpoints.txt $(ECO2_NET_TIMING) | $(ECO2_DIR)/start_checked.txt
	rm -rf $(ECO2_SELECT)
	mkdir -p $(ECO2_SELECT)/patch $(ECO2_SELECT)/pnr
	python3 scripts/eco2_select.py pins --layout $(ECO2_BASE)/final.v --lef $(ECO_LEFS) --out $(ECO2_SELECT)/patch/pins.txt
	DEF=$(ECO2_BASE)/final.def SPEF=$(ECO2_BASE)/final.spef MODE=func CORNER=slow PINS=$(ECO2_SELECT)/patch/pins.txt \
	  REPORT=$(ECO2_SELECT)/patch/pin_timing.txt $(TIME_SESSION) scripts/pin_timing.tcl \
	  > $(ECO2_SELECT)/patch/pin_timing.log 2>&1 || { tail -20 $(ECO2_SELECT)/patch/pin_timing.log; exit 1; }
	python3 scripts/eco2_select.py patch --layout $(ECO2_BASE)/final.v --new $(ECO2_SYNTH) --def $(ECO2_BASE)/final.def \
	  --spares $(ECO2_BASE)/spares.txt --liberty $(ECO2_LIBERTY) --lef $(ECO_LEFS) --timing $(ECO2_NET_TIMING) \
	  --pins $(ECO2_SELECT)/patch/pin_timing.txt --patch $(ECO2_PATCH_TCL) --patch-report $(ECO2_PATCH_DIR)/patch.txt \
	  --compare $(ECO2_DIR)/compare/compare_* --prefix $(ECO2)_ --select-bit $(ECO2_SELECT_BIT) \
	  --tcl $(ECO2_SELECT)/patch/patch.tcl --report $(ECO2_SELECT)/patch/patch.txt
	RESULTS_DIR=$(ECO2_SELECT)/pnr ECO2_START=$(ECO2_START) ECO2_PATCH=$(ECO2_SELECT)/patch/patch.tcl \
	  $(LAYOUT) flow/eco2_patch.tcl > $(ECO2_SELECT)/pnr/13_patched.log 2>&1 || { tail -20 $(ECO2_SELECT)/pnr/13_patched.log; exit 1; }
	python3 scripts/eco2_wiring.py reuse --start $(ECO_PNR)/final.def --patched $(ECO2_SELECT)/pnr/13_patched.def \
	  --pins $(ECO2_SELECT)/pnr/13_patched_pins.txt --nets $(ECO2_SELECT)/pnr/13_patched_nets.txt \
	  --vias $(ECO2_SELECT)/pnr/13_patched_vias.txt --out $(ECO2_SELECT)/pnr/13_reuse.def \
	  --reuse $(ECO2_SELECT)/pnr/13_reuse.txt --nets-out $(ECO2_SELECT)/pnr/13_reuse_nets.txt \
	  --record $(ECO2_SELECT)/pnr/13_reuse_record.txt --above $(ECO2_SELECT_REUSE_ABOVE)
	RESULTS_DIR=$(ECO2_SELECT)/pnr ECO2_ROUTE_DEF=13_reuse.def ECO2_ROUTE_NETS=13_reuse_nets.txt ECO2_REUSE=13_reuse.txt \
	  $(LAYOUT) flow/eco2_route.tcl > $(ECO2_SELECT)/pnr/14_route.log 2>&1 \
	  || { tail -20 $(ECO2_SELECT)/pnr/14_route.log; cat $(ECO2_SELECT)/pnr/14_route_record.txt; exit 1; }
	python3 scripts/eco2_wiring.py splice --patched $(ECO2_SELECT)/pnr/13_reuse.def --routed $(ECO2_SELECT)/pnr/14_route.def \
	  --nets $(ECO2_SELECT)/pnr/13_patched_nets.txt --reuse $(ECO2_SELECT)/pnr/13_reuse.txt --out $(ECO2_SELECT)/pnr/final.def
	RESULTS_DIR=$(ECO2_SELECT)/pnr ECO2_START=$(ECO2_START) $(LAYOUT) flow/eco2_finish.tcl \
	  > $(ECO2_SELECT)/pnr/final.log 2>&1 || { tail -20 $(ECO2_SELECT)/pnr/final.log; exit 1; }
	python3 scripts/eco2_wiring.py compare --start $(ECO_PNR)/final.def --final $(ECO2_SELECT)/pnr/final_readback.def \
	  --nets $(ECO2_SELECT)/pnr/13_patched_nets.txt --report $(ECO2_SELECT)/pnr/final_wiring.txt
	RESULTS_DIR=$(ECO2_SELECT)/pnr EXTRACT_STAGE=final $(LAYOUT) flow/eco_extract.tcl \
	  > $(ECO2_SELECT)/pnr/extract.log 2>&1 || { tail -20 $(ECO2_SELECT)/pnr/extract.log; exit 1; }
	for corner in $(CHECK_CORNERS); do \
	  DEF=$(ECO2_SELECT)/pnr/final.def SPEF=$(ECO2_SELECT)/pnr/final.spef MODE=func CORNER=$$corner \
	    ENDPOINTS=$(ECO2_PATCH_DIR)/endpoints.txt REPORT=$(ECO2_SELECT)/endpoints_func_$$corner.rpt \
	    $(TIME_SESSION) scripts/endpoint_slack.tcl > $(ECO2_SELECT)/func_$$corner.log 2>&1 \
	    || { tail -20 $(ECO2_SELECT)/func_$$corner.log; exit 1; }; \
	done
	tail -4 $(ECO2_SELECT)/pnr/14_route_record.txt
	tail -2 $(ECO2_SELECT)/pnr/final_wiring.txt
	python3 scripts/endpoint_summary.py $(ECO2_SELECT)/endpoints_func_*.rpt | tee $(ECO2_SELECT)/endpoints.txt
