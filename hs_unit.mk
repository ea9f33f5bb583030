# Unit benches of release 1.4 on the copy's RTL: the speed patch's
# arithmetic against plain operators, and the chain's peak ring under reset.
# Tool commands are in tools/tools.mk.

.PHONY: hs-unit hs-unit-mutants

HS_SRC ?= build/hs/src
HS_SOURCE_TARGET ?= hs-source
HS_UNIT_DIR ?= build/hs/unit
HS_UNIT_SEED ?= 1
HS_UNIT_TOPS := arith_tb peak_reset_tb

# Bench sources: RTL files by name in the RTL folder, then the bench's own
# files. The clock gate is the kit's own cell, so its model comes from the kit.
HS_UNIT_RTL_arith_tb := brp_prefix_adder.sv brp_square_parts.sv brp_square_sum.sv brp_compare_ge.sv
HS_UNIT_FILES_arith_tb := hs/unit/arith_tb.sv
HS_UNIT_WORD_arith_tb := ARITH

HS_UNIT_RTL_peak_reset_tb := brp_pkg.sv brp_clock_gate.sv brp_gated_register.sv $(HS_UNIT_RTL_arith_tb) \
  brp_window_mem.sv brp_corr_stage.sv brp_correlator.sv brp_chain_datapath.sv
HS_UNIT_FILES_peak_reset_tb = models/fakeregfile_128x64.v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  hs/unit/peak_reset_tb.sv
HS_UNIT_WORD_peak_reset_tb := PEAK

# One bench on one RTL folder: $(call hs_unit_bench,TOP,RTL_DIR,LOG).
# It fails unless the simulator exits cleanly and the bench passes.
hs_unit_bench = { printf '%s\n' $(addprefix $(2)/,$(HS_UNIT_RTL_$(1))) $(HS_UNIT_FILES_$(1)) > $(3:.log=.f) \
  && $(call simulate_tops,$(3:.log=.f),$(1)) +seed=$(HS_UNIT_SEED) < /dev/null > $(3) 2>&1 \
  && grep -q '^$(HS_UNIT_WORD_$(1)) PASS' $(3); }

hs-unit: $(HS_SOURCE_TARGET)
	@mkdir -p $(HS_UNIT_DIR)
	@status=0; \
	$(foreach top,$(HS_UNIT_TOPS),\
	  if $(call hs_unit_bench,$(top),$(HS_SRC)/rtl,$(HS_UNIT_DIR)/$(top).log); then \
	    grep -h '^$(HS_UNIT_WORD_$(top)) PASS' $(HS_UNIT_DIR)/$(top).log; \
	  else \
	    echo "hs-unit: $(top) failed, log $(HS_UNIT_DIR)/$(top).log"; \
	    tail -12 $(HS_UNIT_DIR)/$(top).log; \
	    status=1; \
	  fi;) \
	exit $$status

# Surviving mutants of the sign-off run
# Each mutant is written into a copy of the RTL folder by hs/unit/mutate.py,
# and every bench runs on that copy. A mutant counts as caught only when a
# bench reaches its own failing verdict, so that a copy that does not
# compile is reported rather than counted.
HS_UNIT_MUTANTS := 2 9 24 28 94

hs-unit-mutants: $(HS_SOURCE_TARGET)
	@mkdir -p $(HS_UNIT_DIR)
	@status=0; \
	$(foreach number,$(HS_UNIT_MUTANTS),\
	  dir=$(HS_UNIT_DIR)/mutant_$(number); \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r $(HS_SRC)/rtl $$dir/rtl; \
	  python3 hs/unit/mutate.py $(number) --rtl $(HS_SRC)/rtl --out $$dir/rtl; \
	  caught=""; \
	  $(foreach top,$(HS_UNIT_TOPS),\
	    if ! $(call hs_unit_bench,$(top),$$dir/rtl,$$dir/$(top).log) \
	      && grep -q '^$(HS_UNIT_WORD_$(top)) FAIL [0-9]' $$dir/$(top).log; then \
	      caught="$$caught $(top)"; \
	    fi;) \
	  if [ -n "$$caught" ]; then \
	    echo "mutant $(number): caught by$$caught"; \
	  else \
	    echo "mutant $(number): not caught, logs in $$dir"; \
	    status=1; \
	  fi;) \
	exit $$status
