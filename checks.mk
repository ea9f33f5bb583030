# Foxglove-BRP own checks, for the targets that the sign-off command does not measure

CHECKS ?= build/checks

# Layout under test
# The routed layout by default, timed on the SPEF beside it (make extract).
# A stage from the clock tree to global routing can be named instead, with
# its wires estimated from the placement
# (make own-checks CHECK_DEF=build/pnr/9_cts.def CHECK_PARASITICS=placement).
# The timing script refuses the estimate on a routed layout.
CHECK_DEF ?= build/pnr/final.def
CHECK_ODB ?= $(CHECK_DEF:.def=.odb)
CHECK_PARASITICS ?= extracted
CHECK_SPEF ?= $(CHECK_DEF:.def=.spef)
CHECK_CHAINS ?= build/pnr/scan_chains.txt

# Floorplan check: the DEF with scan flops at the floorplan, and the placed one
CHECK_FLOORPLAN ?= build/pnr/4_scan.def
CHECK_PLACED ?= build/pnr/8_place.def

# RTL and benches of the simulations
CHECK_RTL ?= $(RTL)
CHECK_TB_DIR ?= tb

# Functional constraints; a speed grade names its own
FUNC_SDC ?= constraints/func.sdc

# One timing stamp for each layout, so that 1.0 and the ECO do not retime
# each other's sessions
CHECK_STAMP ?= timing_checks

# Limits of the specification
CORE_INSERTION_PS := 350
LANE_INSERTION_PS := 200
CLOCK_SKEW_PS := 80
GRAY_DELAY_PS := 700
GRAY_SKEW_PS := 150
SLVT_PERCENT := 32

CHECK_MODES := func shift
CHECK_CORNERS := slow fast
CHECK_THREADS ?= 4
TIMING_REPORTS := $(CHECKS)/timing
CLOCK_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(TIMING_REPORTS)/clock_latency_$(mode)_$(corner).rpt))
GRAY_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(TIMING_REPORTS)/gray_buses_$(mode)_$(corner).rpt))

OWN_CHECKS := clock-latency gray-buses slvt-share check-targets scan-shift reset-xcheck

.PHONY: own-checks eco-own-checks timing-reports clock-latency gray-buses slvt-share check-targets scan-shift reset-xcheck

# Every check runs, so that one pass shows all that fails.
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The ECO's own checks
# The same checks on the final layout and patched RTL of the ECO, which keeps
# the floorplan and scan chains of 1.0, so those files stay as they are.
eco-own-checks: eco-source
	$(MAKE) --no-print-directory own-checks CHECKS=$(ECO_DIR)/checks CHECK_STAMP=$(ECO)_timing_checks \
	  CHECK_DEF=$(ECO_DIR)/pnr/final.def CHECK_PLACED=$(ECO_DIR)/pnr/final.def \
	  CHECK_RTL="$(ECO_RTL)" CHECK_TB_DIR=$(ECO_SRC)/tb

# Timing sessions, one for each mode and corner
# The sessions rerun when the layout, its parasitics, the script, the
# constraints or the tool change, so that the clock and Gray checks share
# one set.
TIMING_SPEF := $(if $(filter extracted,$(CHECK_PARASITICS)),$(CHECK_SPEF))
STAMP_FILES_$(CHECK_STAMP) = $(CHECK_DEF) $(TIMING_SPEF) scripts/timing_targets.tcl $(CONSTRAINTS) \
  $(filter-out $(CONSTRAINTS),$(FUNC_SDC))
STAMP_TEXT_$(CHECK_STAMP) = $(CHECK_DEF) $(CHECK_PARASITICS) $(TIMING_SPEF) $(LAYOUT_VERSION)

timing-reports: $(TIMING_REPORTS)/sessions.done

.PHONY: timing-inputs
timing-inputs:
	@test -f $(CHECK_DEF) || { echo "timing-reports: $(CHECK_DEF) not found"; exit 1; }
	@case "$(CHECK_PARASITICS)" in \
	  extracted) test -f $(CHECK_SPEF) || { echo "timing-reports: $(CHECK_SPEF) not found (make extract writes it)"; exit 1; } ;; \
	  placement) ;; \
	  *) echo "timing-reports: CHECK_PARASITICS is extracted or placement, not $(CHECK_PARASITICS)"; exit 1 ;; \
	esac

$(STAMPS)/$(CHECK_STAMP).sum: | timing-inputs

# A final layout's SPEF is extracted again whenever its database changes.
ifeq ($(notdir $(CHECK_SPEF)),final.spef)
timing-inputs: $(CHECK_SPEF)
endif

$(TIMING_REPORTS)/sessions.done: $(STAMPS)/$(CHECK_STAMP).sum
	@mkdir -p $(@D)
	rm -f $@ $(CLOCK_REPORTS) $(GRAY_REPORTS)
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    DEF=$(CHECK_DEF) SPEF=$(TIMING_SPEF) PARASITICS=$(CHECK_PARASITICS) MODE=$$mode CORNER=$$corner REPORT_DIR=$(@D) \
	      FUNC_SDC=$(FUNC_SDC) $(TIME_SESSION) scripts/timing_targets.tcl > $(@D)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	touch $@

# The checks' tables are also the latency and Gray reports for the neighbours.
clock-latency: timing-reports
	python3 scripts/check_clock_latency.py $(CLOCK_REPORTS) \
	  --core-insertion $(CORE_INSERTION_PS) --lane-insertion $(LANE_INSERTION_PS) --skew $(CLOCK_SKEW_PS) \
	  | tee $(TIMING_REPORTS)/clock_latency.txt

gray-buses: timing-reports
	python3 scripts/check_gray_buses.py $(GRAY_REPORTS) --delay $(GRAY_DELAY_PS) --skew $(GRAY_SKEW_PS) \
	  | tee $(TIMING_REPORTS)/gray_buses.txt

slvt-share:
	python3 scripts/check_slvt.py $(CHECK_DEF) --limit $(SLVT_PERCENT)

# Floorplan and scan targets, which CI also holds the placed design to
check-targets: $(CHECK_PLACED:.def=.odb)
	python3 scripts/check_floorplan.py --floorplan $(CHECK_FLOORPLAN) --placed $(CHECK_PLACED)

# Scan shift through every chain of the layout's netlist
# The kit's cell models come in RVT only, so copies renamed to the LVT and
# SLVT cells are made under the build folder. The netlist runs from X in the
# four-state simulator with the kit's own flops and clock gates. All model
# files must go to the simulator as one compilation unit, because the flops'
# primitives stand behind an ifdef and are defined by the first file only.
SCAN_DIR := $(CHECKS)/scan
KIT_MODELS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
KIT_CELLS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101

scan-shift:
	@test -f $(CHECK_ODB) || { echo "scan-shift: $(CHECK_ODB) not found"; exit 1; }
	@test -f $(CHECK_CHAINS) || { echo "scan-shift: $(CHECK_CHAINS) not found"; exit 1; }
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)/cells
	$(call layout_netlist,$(CHECK_ODB),$(SCAN_DIR)/netlist.v)
	awk '/^chain / { printf "@%x %x\n", $$2, $$4 }' $(CHECK_CHAINS) > $(SCAN_DIR)/lengths.hex

	for flavour in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS)/empty.v > $(SCAN_DIR)/cells/empty_$$flavour.v; \
	  for file in $(KIT_CELLS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS)/asap7sc7p5t_$$file.v \
	      > $(SCAN_DIR)/cells/$${file}_$$flavour.v; \
	  done; \
	done

	$(SIMULATE_NETLIST) $(foreach file,$(KIT_CELLS),$(KIT_MODELS)/asap7sc7p5t_$(file).v) $(KIT_MODELS)/empty.v \
	  $(SCAN_DIR)/cells/*.v models/*.v $(SCAN_DIR)/netlist.v $(CHECK_TB_DIR)/scan_shift_tb.sv \
	  --top scan_shift_tb +lengths=$(SCAN_DIR)/lengths.hex > $(SCAN_DIR)/run.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/run.log; exit 1; }
	cat $(SCAN_DIR)/run.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/run.log

# Four-state simulation of the RTL from reset
# The clock gate is the kit's own cell, so its model comes from the kit.
XCHECK_DIR := $(CHECKS)/xcheck
XCHECK_PLUSARGS ?=

reset-xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(SIMULATE) $(CHECK_RTL) models/*.v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_TB_DIR)/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb $(XCHECK_PLUSARGS) > $(XCHECK_DIR)/run.log 2>&1 \
	  || { grep XCHECK $(XCHECK_DIR)/run.log | head -20; exit 1; }
	grep XCHECK $(XCHECK_DIR)/run.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log
