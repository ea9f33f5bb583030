# Hand-off views of the routed block, each read back by the tool that consumes it

# Views of the 1.0 layout unless eco-views names the ECO's
VIEW_DIR ?= build/views
VIEW_SOURCE ?= build/pnr
VIEW_GDS ?= $(GDS)
VIEW_SPARES ?=
VIEW_STAMP ?= views

VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_MODES := func shift
VIEW_PROCESSES := ss tt ff
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast
VIEW_THREADS ?= 4
# The commit of the views, marked dirty only for changes outside runs/,
# since a recording sign-off run rewrites runs/signoff.csv before the views
VIEW_RUN := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- . ':(exclude)runs' 2>/dev/null || echo -dirty)

# Standalone against project constraints: one reference register for both
# corners against one per corner (ps)
SDC_TOLERANCE_PS := 3
# Model against block at the ports (ps). The clock port's driver, counted
# into every arc, was 25 ps.
MODEL_TOLERANCE_PS := 10

TIMER = sta -no_init -no_splash -threads $(VIEW_THREADS) -exit
TIMER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEW_DIR) FUNC_SDC=$(FUNC_SDC)

# Run one step into its log, and fail on its exit code or on an error in it.
# A warning of the timer about a constraint file counts as an error.
view_step = $(2) > $(VIEW_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(VIEW_LOGS)/$(1).log; exit 1; }; \
  if grep -E '\[ERROR|^Error|^Warning.*\.sdc' $(VIEW_LOGS)/$(1).log; then exit 1; fi

VIEW_LIBS := $(foreach process,$(VIEW_PROCESSES),$(VIEW_DIR)/$(TOP)_$(process).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP).$(mode).sdc)
VIEW_TABLES := $(foreach process,$(VIEW_PROCESSES),$(VIEW_DIR)/interface_$(process).rpt)

.PHONY: views eco-views

views: $(VIEW_DIR)/views.done

# The ECO's views, from its final layout, with its list of spare cells
eco-views:
	$(MAKE) --no-print-directory views VIEW_DIR=$(ECO_DIR)/views VIEW_SOURCE=$(ECO_DIR)/pnr \
	  VIEW_GDS=$(ECO_DIR)/gds/$(TOP).gds VIEW_SPARES=$(ECO_DIR)/pnr/spares.txt VIEW_STAMP=$(ECO)_views

VIEW_INPUTS := $(addprefix $(VIEW_SOURCE)/final.,odb def spef) $(VIEW_GDS) $(VIEW_SPARES)
STAMP_FILES_$(VIEW_STAMP) = flow/views.tcl flow/views_liberty.tcl flow/views_sdc.tcl flow/views_check_layout.tcl \
  flow/views_check_timing.tcl scripts/model_interface.tcl views.mk $(LAYOUT_COMMON) $(VIEW_INPUTS) \
  $(filter-out $(CONSTRAINTS),$(FUNC_SDC))
STAMP_TEXT_$(VIEW_STAMP) = $(LAYOUT_VERSION)
$(STAMPS)/$(VIEW_STAMP).sum: $(filter-out %.odb,$(VIEW_INPUTS))

# Database, GDS, parasitics, abstract and netlists
# The kit has one set of extraction rules, so the one SPEF serves every corner.
$(VIEW_DIR)/layout.done: $(STAMPS)/$(VIEW_STAMP).sum
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_LOGS)
	cp $(VIEW_SOURCE)/final.odb $(VIEW_DIR)/$(TOP).odb
	cp $(VIEW_SOURCE)/final.def $(VIEW_DIR)/$(TOP).def
	cp $(VIEW_SOURCE)/final.spef $(VIEW_DIR)/$(TOP).spef
	cp $(VIEW_GDS) $(VIEW_DIR)/$(TOP).gds
	$(if $(VIEW_SPARES),cp $(VIEW_SPARES) $(VIEW_DIR)/$(TOP).spares.txt)
	$(call view_step,layout,VIEW_DIR=$(VIEW_DIR) $(LAYOUT) flow/views.tcl)
	touch $@

# Liberty models of functional mode, one session a corner
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP).func.sdc
	$(call view_step,liberty_$*,VIEW_DIR=$(VIEW_DIR) VIEW_LOGS=$(VIEW_LOGS) VIEW_CORNER=$(VIEW_CORNER_$*) \
	  $(LAYOUT) flow/views_liberty.tcl)
	test -s $@

# Standalone constraints of each mode
$(VIEW_DIR)/$(TOP).%.sdc: $(VIEW_DIR)/layout.done
	$(call view_step,sdc_$*,$(TIMER_ENV) VIEW_MODE=$* VIEW_RUN=$(VIEW_RUN) $(TIMER) flow/views_sdc.tcl)
	test -s $@

# Abstract and netlists in the layout tool
$(VIEW_DIR)/layout_checked.done: $(VIEW_DIR)/layout.done
	for check in abstract netlist supplies; do \
	  $(call view_step,check_$$check,VIEW_DIR=$(VIEW_DIR) VIEW_CHECK=$$check CHECK_DIR=$(VIEW_LOGS) \
	    $(LAYOUT) flow/views_check_layout.tcl); \
	  grep -q "^views_check: $$check PASS" $(VIEW_LOGS)/check_$$check.log; \
	done
	touch $@

# Netlist, SPEF and standalone constraints in the timer, held to a session
# of the project's own constraints at the slow and fast corners
$(VIEW_DIR)/timing_checked.done: $(VIEW_SDCS)
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    $(call view_step,project_$${mode}_$$corner,$(TIMER_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      CHECK_SDC=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo constraints/$$mode.sdc) FIGURES_FILE=$(VIEW_LOGS)/project_$${mode}_$$corner.figures \
	      $(TIMER) flow/views_check_timing.tcl); \
	    $(call view_step,check_$${mode}_$$corner,$(TIMER_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      CHECK_SDC=$(VIEW_DIR)/$(TOP).$$mode.sdc COMPARE_FIGURES=$(VIEW_LOGS)/project_$${mode}_$$corner.figures \
	      TOLERANCE=$(SDC_TOLERANCE_PS) $(TIMER) flow/views_check_timing.tcl); \
	    grep -q "^views_check: $$mode $$corner PASS" $(VIEW_LOGS)/check_$${mode}_$$corner.log; \
	  done; \
	done
	touch $@

# Interface timing of each model against the block, and the model's read-back
$(VIEW_DIR)/interface_%.rpt: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP).func.sdc
	$(call view_step,interface_block_$*,$(TIMER_ENV) VIEW_CORNER=$(VIEW_CORNER_$*) ROLE=block \
	  REPORT_DIR=$(VIEW_LOGS) $(TIMER) scripts/model_interface.tcl)
	$(call view_step,interface_model_$*,$(TIMER_ENV) VIEW_CORNER=$(VIEW_CORNER_$*) ROLE=model \
	  REPORT_DIR=$(VIEW_LOGS) TOLERANCE=$(MODEL_TOLERANCE_PS) $(TIMER) scripts/model_interface.tcl)
	test -s $@

$(VIEW_DIR)/views.done: $(VIEW_DIR)/layout_checked.done $(VIEW_DIR)/timing_checked.done $(VIEW_LIBS) $(VIEW_TABLES)
	cat $(VIEW_TABLES)
	touch $@
