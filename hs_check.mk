# Release 1.4 against 1.3 in simulation: the reference comparison, its
# seeded fault, the grade's aims and the coincidence probes. Tool commands
# are in tools/tools.mk.

.PHONY: hs-reference hs-compare hs-compare-fault hs-aims hs-aims-table-check hs-probes

HS_SRC ?= build/hs/src
HS_SOURCE_TARGET ?= hs-source
HS_DESIGN_FILE = $(HS_SRC)/design.json
HS_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HS_DESIGN_FILE) 2>/dev/null)
HS_BENCH_DIR ?= build/hs/bench
HS_JOBS ?= 3

# Reference
# The 1.3 copy with the grade's time constants, from hs/reference.patch: the
# deskew's alignment window and every other count of core cycles that the
# speed patch rescales to keep its time at 800 ps.
HS_REFERENCE ?= $(HS_BENCH_DIR)/reference
HS_REFERENCE_PATCH ?= hs/reference.patch

hs-reference: lp-source
	rm -rf $(HS_REFERENCE)
	mkdir -p $(dir $(HS_REFERENCE))
	cp -r $(LP_SRC) $(HS_REFERENCE)
	sed -i 's|$(LP_SRC)/|$(HS_REFERENCE)/|g' $(HS_REFERENCE)/design.json
	for patch in $(HS_REFERENCE_PATCH); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(HS_REFERENCE) < $$patch; \
	done

# Reference comparison
# Every bench run of the grade's design.json, at the period of its first
# clock, with the reference beside the grade on the same inputs
# (hs/compare/hs_compare.sv). The reference takes the words that the grade
# took from the bench, in order, and as soon as it is ready for them. A run
# passes when the bench passes and hs/compare/compare_streams.py finds the
# following.
#
# - Streams. Command words, lists as they reach the host, list packets
#   (type 1) by sequence number, reply packets (types 2 and 3), bank writes
#   and the ERRORS events (failed sequences, dropped lists with the count
#   that reaches the counter, bad packets) are each compared in order and
#   content between core resets. A packet that a core reset cuts is left
#   out of both designs. An item that only one design has is allowed only
#   last before a core reset, when the other design, at the stream's
#   offset, would have reached it no earlier than three cycles before that
#   reset (the ports close from the first edge after the pin falls).
# - Offsets. A list's offset is the cycle in which it reaches the grade's
#   host less the cycle in which it reaches the reference's, and the same
#   for its header on the port. Clean lists keep one offset. A failed list
#   may wait behind a candidate of its sequence that is still on its way,
#   so its offset may lie anywhere from the smallest failed list's offset to
#   the clean lists'. A reply's offset is the difference of its delay, from
#   the cycle in which its read was taken to the cycle in which its header
#   is offered, because the bench sends commands after waits on the grade's
#   outputs. Packets offered more than two cycles after the beat before them
#   in both designs, and bank reads with no bank write between read and
#   reply in either design, must all have their stream's offset. The others
#   may have waited behind that beat, or behind the pipeline's use of the
#   bank, and their offsets are listed apart. Bank writes and each kind of
#   ERRORS event have one offset each. Command words are taken when the
#   bench sends them, so their offsets are listed only.
# - Replaced lists. The bench lowers res_ready after waits on the grade's
#   beats, so the reference meets that backpressure at another point of its
#   lists. A list that one design sends and the other replaces while it
#   waits is allowed when, in the design that replaced it, the next list
#   counts exactly its drops plus one more and a dropped-list event comes in
#   the cycle in which that next list reaches the host. That event then
#   leaves the event comparison, and the next list's drop count is not
#   compared.
# - ERRORS reads. A read of ERRORS is not compared with the reference's. In
#   each design its three counts must equal the events of that design from
#   its previous clear (or the core reset) to the cycle of the read's own
#   clear, an event in the clearing cycle counting after it, each limited to
#   255. Since the event streams match at constant offsets, a read of the
#   grade then differs from the reference's only by events that the offset
#   moves across a clear.
# - Bank reads. A bank word that the two designs read on either side of one
#   of its writes may differ, when each design's word is one that its own
#   bank held from the cycle in which the read was taken to the reply.
# - Every other beat is compared for equality, STATUS with its sequence
#   count included.
# - The registers, arrays and memory contents of the units in HS_SAME_UNITS,
#   whose sources must be the same in both copies, equal the reference's in
#   every cycle of their clock, each unit at the offset after its name
#   (u_chain?:2 compares with the reference two cycles before). A unit at a
#   nonzero offset meets the core reset in the same cycle as the reference,
#   so it is compared only from the power-on reset to the next core reset.
#   A unit may be an instance below the top (u_chain?.u_correlator). The
#   host and the bank control keep their 1.3 sources but take inputs at two
#   offsets (commands at the replies', candidates and lists at the lists'),
#   so they are left to the streams.
HS_SAME_UNITS ?= u_core_reset_sync u_lane? u_lane?_* u_deskew u_chain?.u_correlator u_chain?.u_window
HS_COMPARE_DIR ?= $(HS_BENCH_DIR)/compare
HS_COMPARE_TOPS := foxglove_brp_tb hs_compare

# $(call hs_compare_runs,CANDIDATE,WORK_DIR,UNITS)
define hs_compare_runs
	rm -rf $(2)
	mkdir -p $(2)
	python3 hs/compare/make_compare.py --reference $(HS_REFERENCE) --candidate $(1) --units $(3) \
	  --models models/*.v --cell-model $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --out $(2)/check \
	  | tee $(2)/make_compare.log
	status=0; \
	python3 hs/compare/run_compare.py --design $(1)/design.json --work $(2)/runs --jobs $(HS_JOBS) \
	  --simulate '$(call simulate_tops,$(2)/check/files.f,$(HS_COMPARE_TOPS))' || status=$$?; \
	echo $$status > $(2)/status
endef

hs-compare: $(HS_SOURCE_TARGET) hs-reference
	$(call hs_compare_runs,$(HS_SRC),$(HS_COMPARE_DIR),$(HS_SAME_UNITS))
	test "$$(cat $(HS_COMPARE_DIR)/status)" = 0
	@echo "hs-compare: pass, every run of the grade beside the reference"

# Seeded fault
# A copy of the grade loses one added stage's valid: the chains' pair_done
# comes straight from the strobes instead of from the read register's step,
# so it runs a cycle ahead of its data. The comparison must then fail in
# some run, with a stream or register difference and not only a failing
# bench. The file of the copy, the text and its replacement are named below,
# and the text must occur once. The unit that holds the fault leaves the
# unchanged units.
HS_FAULT_DIR ?= $(HS_BENCH_DIR)/compare_fault
HS_FAULT_UNIT ?= u_chain?
HS_FAULT_FILE ?= rtl/brp_chain_datapath.sv
HS_FAULT_FROM ?= assign pair_done = step_done_q;
HS_FAULT_TO ?= assign pair_done = strobe.desp_valid && (strobe.desp_unit == 2'd3);

# The texts go through the environment, since they may hold quotes.
hs-compare-fault: export HS_FAULT_FROM_TEXT = $(HS_FAULT_FROM)
hs-compare-fault: export HS_FAULT_TO_TEXT = $(HS_FAULT_TO)
hs-compare-fault: $(HS_SOURCE_TARGET) hs-reference
	rm -rf $(HS_FAULT_DIR)
	mkdir -p $(HS_FAULT_DIR)
	cp -r $(HS_SRC) $(HS_FAULT_DIR)/src
	sed -i 's|$(HS_SRC)/|$(HS_FAULT_DIR)/src/|g' $(HS_FAULT_DIR)/src/design.json
	python3 lp/lockstep/replace_once.py $(HS_FAULT_DIR)/src/$(HS_FAULT_FILE) "$$HS_FAULT_FROM_TEXT" "$$HS_FAULT_TO_TEXT"
	$(call hs_compare_runs,$(HS_FAULT_DIR)/src,$(HS_FAULT_DIR)/check,$(filter-out $(HS_FAULT_UNIT),$(HS_SAME_UNITS)))
	if [ "$$(cat $(HS_FAULT_DIR)/check/status)" = 0 ]; then echo "hs-compare-fault: the seeded fault passed"; exit 1; fi
	grep -lq '^COMPARE MISMATCH\|^HSCMP UNIT MISMATCH' $(HS_FAULT_DIR)/check/runs/*.compare.txt $(HS_FAULT_DIR)/check/runs/*.log \
	  || { echo "hs-compare-fault: the comparison failed without a difference"; exit 1; }
	@echo "hs-compare-fault: pass, the seeded fault was found"

# Aims
# The readback run aims clears of ERRORS at idle counts that depend on the
# lane clocks' phases and on the cycles from the lanes to the host. The
# grade's copy of the case generator holds counts taken at its own period
# with the probes, by the copy's tests/take_aims.py with its bench replaced
# by the simulator at that period (hs/compare/take_grade_aims.py). hs-aims
# takes them again against fresh traces and fails when they differ from the
# copy's table.
HS_AIMS_DIR ?= $(HS_BENCH_DIR)/aims
HS_PROBE_SOURCES = $(HS_RTL_FILES) $(wildcard models/*.v) $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(HS_SRC)/tb/foxglove_brp_tb.sv

hs-aims: $(HS_SOURCE_TARGET)
	rm -rf $(HS_AIMS_DIR)
	mkdir -p $(HS_AIMS_DIR)
	printf '%s\n' $(HS_PROBE_SOURCES) > $(HS_AIMS_DIR)/files.f
	python3 hs/compare/take_grade_aims.py --copy $(HS_SRC) --work $(HS_AIMS_DIR) --jobs $(HS_JOBS) \
	  --simulate '$(call simulate_tops,$(HS_AIMS_DIR)/files.f,foxglove_brp_tb) $(SIMULATE_DEFINE)FOXGLOVE_BRP_PROBES' \
	  > $(HS_AIMS_DIR)/aims.log 2>&1 || { grep -v '^  \|^readback:' $(HS_AIMS_DIR)/aims.log | tail -20; exit 1; }
	grep -v '^  \|^readback:' $(HS_AIMS_DIR)/aims.log | tail -5

# The grade's generator must differ from the 1.3 copy's in the four lines of
# the aim table alone (hs/compare/check_aim_table.py).
HS_AIMS_TABLE ?= $(HS_SRC)/tests/gen_cases.py

hs-aims-table-check: $(HS_SOURCE_TARGET) lp-source
	python3 hs/compare/check_aim_table.py $(LP_SRC)/tests/gen_cases.py $(HS_AIMS_TABLE)

# Coincidence probes
# The readback run with the probes on the grade's RTL at its period, at
# every seed of the aims, as for 1.2 and 1.3
HS_PROBES ?= $(HS_BENCH_DIR)/probes
HS_PROBE_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(HS_DESIGN_FILE) 2>/dev/null)

hs-probes: $(HS_SOURCE_TARGET)
	rm -rf $(HS_PROBES)
	mkdir -p $(HS_PROBES)
	test -n "$(HS_PROBE_PERIOD)"
	printf '%s\n' $(HS_PROBE_SOURCES) > $(HS_PROBES)/files.f
	printf '%s\n' $(PROBE_SEEDS) | xargs -P $(HS_JOBS) -I SEED sh -c \
	  '$(call simulate_tops,$(HS_PROBES)/files.f,foxglove_brp_tb) $(SIMULATE_DEFINE)FOXGLOVE_BRP_PROBES \
	    +test=readback +seed=SEED +cases=$(HS_SRC)/tests/cases +period_ns=$(HS_PROBE_PERIOD) \
	    < /dev/null > $(HS_PROBES)/readback_seedSEED.log 2>&1; echo $$? > $(HS_PROBES)/readback_seedSEED.rc'
	status=0; \
	for seed in $(PROBE_SEEDS); do \
	  log=$(HS_PROBES)/readback_seed$$seed.log; \
	  if [ "$$(cat $(HS_PROBES)/readback_seed$$seed.rc)" != 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    echo "hs-probes: seed $$seed failed"; grep -m 3 'BENCH FAIL' $$log || tail -5 $$log; status=1; \
	  elif [ "$$(grep -c '^BENCH coincide' $$log)" -ne $(PROBE_COUNT) ]; then \
	    echo "hs-probes: seed $$seed: $(PROBE_COUNT) coincidence lines expected"; grep '^BENCH coincide' $$log; status=1; \
	  else \
	    echo "seed $$seed: $$(grep '^BENCH coincide' $$log | sed -E 's/.* in cycle ([0-9]+)$$/\1/' | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$status = 0
	@echo "hs-probes: pass, every aimed clear met its event at seeds $(PROBE_SEEDS) at +period_ns=$(HS_PROBE_PERIOD)"
