# Foxglove-BRP release 1.5: the 1.4 grade with the Golay correlator of the standard
#
# The 1.5 sources are the 1.4 sources with golay/repair.patch applied after
# the speed patch. Every 1.4 target runs for 1.5 in a make of its own, with
# the release's name, patches, folders and stamps under build/golay, so
# golay-X is hs-X on the 1.5 copy. Layout settings and constraints are the
# grade's (flow/hs.mk, constraints/hs/func.sdc).

GOLAY := golay
GOLAY_DIR := build/$(GOLAY)
GOLAY_SRC := $(GOLAY_DIR)/src
GOLAY_PATCH := golay/repair.patch
GOLAY_SIGNOFF_CONFIG := signoff/$(TOP)-$(GOLAY).toml
# GOLAY_SIGNOFF_ARGS goes to the 1.5 configuration alone, after SIGNOFF_ARGS.
GOLAY_SIGNOFF_ARGS ?=

# The reference of the comparison is the 1.4 one with the same repair, so
# the comparison still holds 1.5 to 1.3's function at the grade's constants.
GOLAY_MAKE = $(MAKE) --no-print-directory HS=$(GOLAY) HS_PATCH="$(HS_PATCH) $(GOLAY_PATCH)" \
  STAMPS=$(GOLAY_DIR)/stamps HS_BENCH_DIR=$(GOLAY_DIR)/bench HS_UNIT_DIR=$(GOLAY_DIR)/unit \
  HS_REFERENCE_PATCH="$(HS_REFERENCE_PATCH) $(GOLAY_PATCH)" HS_SIGNOFF_ARGS="$(GOLAY_SIGNOFF_ARGS)" \
  HS_CI_CHECKS=lock,design,bench,coverage,mutants

GOLAY_TARGETS := source synth floorplan place spares cts route final extract gds images layout equivalence \
  early check-targets own-checks views ci measure doc-images port-registers outputs \
  compare compare-fault aims aims-table-check probes unit-mutants

.PHONY: $(addprefix golay-,$(GOLAY_TARGETS)) golay-unit golay-unit-fault golay-view-compare golay-signoff

$(addprefix golay-,$(GOLAY_TARGETS)):
	$(GOLAY_MAKE) $(patsubst golay-%,hs-%,$@)

# Unit tests of the repair
# The model's self-test and the chain unit bench at W = 8, 10 and 12, on the
# 1.5 copy, then the 1.4 grade's benches of its own
GOLAY_UNIT_DIR := $(GOLAY_DIR)/unit
GOLAY_CHAIN_WIDTHS := 8 10 12
GOLAY_CHAIN_RTL := brp_pkg.sv brp_clock_gate.sv brp_gated_register.sv brp_prefix_adder.sv brp_square_parts.sv \
  brp_square_sum.sv brp_compare_ge.sv brp_window_mem.sv brp_corr_stage.sv brp_correlator.sv brp_window_ctrl.sv \
  brp_chain_datapath.sv
GOLAY_CHAIN_MODELS = models/fakeregfile_128x64.v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call golay_unit_tests,SOURCE_COPY,WORK_DIR): model self-test and chain
# bench runs of one copy, each result in WORK_DIR/NAME.rc
golay_unit_tests = mkdir -p $(2); \
  rc=0; python3 $(1)/model/test_model.py > $(2)/model.log 2>&1 || rc=$$?; echo $$rc > $(2)/model.rc; \
  printf '%s\n' $(addprefix $(1)/rtl/,$(GOLAY_CHAIN_RTL)) $(GOLAY_CHAIN_MODELS) $(GOLAY_SRC)/tests/unit/chain_tb.sv \
    > $(2)/chain.f; \
  $(foreach width,$(GOLAY_CHAIN_WIDTHS),\
    rc=0; $(call simulate_tops,$(2)/chain.f,chain_tb) $(SIMULATE_PARAMETER)CORR_WIDTH=$(width) +seed=1 \
      < /dev/null > $(2)/chain_w$(width).log 2>&1 || rc=$$?; echo $$rc > $(2)/chain_w$(width).rc;)

golay-unit: golay-source
	rm -rf $(GOLAY_UNIT_DIR)/repair
	$(call golay_unit_tests,$(GOLAY_SRC),$(GOLAY_UNIT_DIR)/repair)
	@status=0; \
	if [ "$$(cat $(GOLAY_UNIT_DIR)/repair/model.rc)" = 0 ] && grep -q '^0 of [0-9]* failed' $(GOLAY_UNIT_DIR)/repair/model.log; then \
	  echo "model: $$(tail -1 $(GOLAY_UNIT_DIR)/repair/model.log)"; \
	else \
	  echo "golay-unit: model self-test failed"; grep '^FAIL' $(GOLAY_UNIT_DIR)/repair/model.log || tail -5 $(GOLAY_UNIT_DIR)/repair/model.log; status=1; \
	fi; \
	for width in $(GOLAY_CHAIN_WIDTHS); do \
	  log=$(GOLAY_UNIT_DIR)/repair/chain_w$$width.log; \
	  if [ "$$(cat $(GOLAY_UNIT_DIR)/repair/chain_w$$width.rc)" = 0 ] && grep -q '^PASS' $$log; then \
	    grep -h '^chain_tb CORR_WIDTH' $$log; \
	  else \
	    echo "golay-unit: chain bench at W = $$width failed, log $$log"; grep -m 5 'ERROR\|FAIL' $$log || tail -5 $$log; status=1; \
	  fi; \
	done; \
	test $$status = 0
	$(GOLAY_MAKE) hs-unit

# The same tests on the 1.4 copy, where the model and the correlator still
# match the pair sent backwards: every one must fail
golay-unit-fault: golay-source hs-source
	rm -rf $(GOLAY_UNIT_DIR)/fault
	mkdir -p $(GOLAY_UNIT_DIR)/fault/copy
	cp -r $(HS_SRC)/rtl $(HS_SRC)/model $(GOLAY_UNIT_DIR)/fault/copy/
	cp $(GOLAY_SRC)/model/test_model.py $(GOLAY_UNIT_DIR)/fault/copy/model/
	$(call golay_unit_tests,$(GOLAY_UNIT_DIR)/fault/copy,$(GOLAY_UNIT_DIR)/fault)
	@status=0; \
	if [ "$$(cat $(GOLAY_UNIT_DIR)/fault/model.rc)" != 0 ] && grep -q '^FAIL standard TRN: W = 8: tap 27' $(GOLAY_UNIT_DIR)/fault/model.log; then \
	  echo "model of 1.4: $$(grep -c '^FAIL' $(GOLAY_UNIT_DIR)/fault/model.log) tests failed, $$(grep '^FAIL standard TRN' $(GOLAY_UNIT_DIR)/fault/model.log)"; \
	else \
	  echo "golay-unit-fault: the model of 1.4 passed the standard TRN test"; status=1; \
	fi; \
	for width in $(GOLAY_CHAIN_WIDTHS); do \
	  log=$(GOLAY_UNIT_DIR)/fault/chain_w$$width.log; \
	  if [ "$$(cat $(GOLAY_UNIT_DIR)/fault/chain_w$$width.rc)" != 0 ] && grep -q 'ya sample' $$log; then \
	    echo "chain bench on the 1.4 RTL at W = $$width: $$(grep -h '^FAIL: ' $$log)"; \
	  else \
	    echo "golay-unit-fault: the 1.4 correlator passed the chain bench at W = $$width"; status=1; \
	  fi; \
	done; \
	test $$status = 0
	@echo "golay-unit-fault: pass, the 1.4 model and correlator fail the repaired tests"

# Abstract and models against the 1.4 views
golay-view-compare:
	$(MAKE) --no-print-directory hs-views
	$(GOLAY_MAKE) hs-views
	python3 scripts/compare_abstract.py $(HS_DIR)/views $(GOLAY_DIR)/views | tee $(GOLAY_DIR)/views/compare.txt

# Power against 1.4, from the two sign-off runs' power tables
golay-power-compare:
	python3 scripts/power_compare.py build/signoff/$(TOP)-$(HS)/power/instances.tsv \
	  build/signoff/$(TOP)-$(GOLAY)/power/instances.tsv --def $(HS_PNR)/final.def $(GOLAY_DIR)/pnr/final.def \
	  --names 1.4 1.5 > $(GOLAY_DIR)/power_compare.txt.new
	mv $(GOLAY_DIR)/power_compare.txt.new $(GOLAY_DIR)/power_compare.txt
	head -8 $(GOLAY_DIR)/power_compare.txt

# Sign-off
# The command, then the own checks, the unit tests and the views, which run
# also when it fails
golay-signoff: golay-layout
	status=0; \
	signoff run $(GOLAY_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(GOLAY_SIGNOFF_ARGS) || status=1; \
	$(MAKE) golay-own-checks || status=1; \
	$(MAKE) golay-unit golay-unit-fault || status=1; \
	$(MAKE) golay-views || status=1; \
	$(MAKE) golay-view-compare || status=1; \
	$(MAKE) golay-power-compare || status=1; \
	exit $$status
