# Release 1.3 against 1.2: lockstep simulation of every bench run and the
# equivalence proof. Tool commands are in tools/tools.mk.

.PHONY: lp-lockstep lp-lockstep-fault lp-proof lp-proof-full lp-proof-fault

# Lockstep simulation
# The 1.2 design, its names prefixed ref_, runs beside the candidate on the
# bench's inputs in each of the bench runs of the candidate's design.json.
# A run passes when the bench passes and the comparison finds no difference.
# LOCKSTEP_CANDIDATE=build/eco2/src compares 1.2 with itself.
LOCKSTEP_CANDIDATE ?= $(LP_SRC)
LOCKSTEP_CANDIDATE_TARGET ?= lp-source
LOCKSTEP_DIR ?= build/lp/lockstep
LOCKSTEP_IDLE ?= lp/lockstep/idle_registers.txt
LOCKSTEP_TOPS := foxglove_brp_tb lp_lockstep

# $(call lockstep_runs,CANDIDATE,WORK_DIR)
define lockstep_runs
	rm -rf $(2)
	mkdir -p $(2)/runs
	python3 lp/lockstep/make_lockstep.py --reference $(ECO2_SRC) --candidate $(1) \
	  --idle $(LOCKSTEP_IDLE) --models models/*.v --cell-model $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --out $(2)/check | tee $(2)/make_lockstep.log
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(1)/design.json > $(2)/plusargs.txt
	test -s $(2)/plusargs.txt
	status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -E 's/ \+cases=[^ ]*//; s/\+test=//; s/ \+seed=/_seed/; s/[^A-Za-z0-9_]+/_/g'); \
	  log=$(2)/runs/$$name.log; \
	  rc=0; $(call simulate_tops,$(2)/check/files.f,$(LOCKSTEP_TOPS)) $$plusargs < /dev/null > $$log 2>&1 || rc=$$?; \
	  if [ $$rc = 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^LOCKSTEP PASS' $$log; then \
	    echo "$$name: pass, $$(sed -n 's/^LOCKSTEP cycles: //p' $$log)"; \
	  else \
	    echo "$$name: FAIL (exit $$rc)"; grep -m 4 -E '^LOCKSTEP (MISMATCH|FAIL)|BENCH FAIL|rror' $$log || tail -5 $$log; status=1; \
	  fi; \
	done < $(2)/plusargs.txt; \
	echo $$status > $(2)/status
endef

lp-lockstep: $(LOCKSTEP_CANDIDATE_TARGET) eco2-source
	$(call lockstep_runs,$(LOCKSTEP_CANDIDATE),$(LOCKSTEP_DIR))
	test "$$(cat $(LOCKSTEP_DIR)/status)" = 0
	@echo "lp-lockstep: pass, $$(wc -l < $(LOCKSTEP_DIR)/plusargs.txt) runs in lockstep with 1.2"

# Seeded fault of the lockstep
# One clock gate's enable is changed in a copy of the candidate, and the
# lockstep must then report a difference in some run. The file of the copy,
# the text and its replacement are named below, and the text must occur
# once. By default the ranking's first data stage loads one cycle late.
LOCKSTEP_FAULT_DIR ?= build/lp/lockstep_fault
LOCKSTEP_FAULT_FILE ?= rtl/brp_ranking.sv
LOCKSTEP_FAULT_FROM ?= .enable  (bk_valid),
LOCKSTEP_FAULT_TO ?= .enable  (part_valid),

lp-lockstep-fault: $(LOCKSTEP_CANDIDATE_TARGET) eco2-source
	rm -rf $(LOCKSTEP_FAULT_DIR)
	mkdir -p $(LOCKSTEP_FAULT_DIR)
	cp -r $(LOCKSTEP_CANDIDATE) $(LOCKSTEP_FAULT_DIR)/src
	sed -i 's|$(LOCKSTEP_CANDIDATE)/|$(LOCKSTEP_FAULT_DIR)/src/|g' $(LOCKSTEP_FAULT_DIR)/src/design.json
	python3 lp/lockstep/replace_once.py $(LOCKSTEP_FAULT_DIR)/src/$(LOCKSTEP_FAULT_FILE) \
	  '$(LOCKSTEP_FAULT_FROM)' '$(LOCKSTEP_FAULT_TO)'
	$(call lockstep_runs,$(LOCKSTEP_FAULT_DIR)/src,$(LOCKSTEP_FAULT_DIR)/check)
	if [ "$$(cat $(LOCKSTEP_FAULT_DIR)/check/status)" = 0 ]; then echo "lp-lockstep-fault: the seeded fault passed"; exit 1; fi
	grep -q '^LOCKSTEP MISMATCH' $(LOCKSTEP_FAULT_DIR)/check/runs/*.log \
	  || { echo "lp-lockstep-fault: the lockstep failed without a difference"; exit 1; }
	@echo "lp-lockstep-fault: pass, the seeded fault was found"

# Equivalence proof
# Synthesis of the candidate against the 1.2 RTL, with clock gates read as
# enables. The registers gated on a stage's valid hold where 1.2 loads, and
# the macros are compared at their pins, where a gated clock differs
# although the macro holds its data. Those gates are therefore bypassed in a
# copy of the netlist first, and what they change is left to the lockstep
# simulation. Each flip-flop of the copy then takes the name of the 1.2
# register bit that it holds, after the register map of make_lockstep.py, so
# that the two designs pair. lp-proof-full tries the netlist as it is.
#
# The chains' shift, square and power gates are bypassed as well. Those
# registers load every cycle in 1.2 and hold equal values once a pair has
# left, so they equal 1.2 in every state that the design reaches, but not in
# every state that a proof by induction starts from.
LP_PROOF_SETTLED_GATES ?= u_chain?.u_shift.* u_chain?.u_square.* u_chain?.u_power.*
LP_PROOF_DIR ?= build/lp/proof
LP_PROOF_NETLIST ?= $(LP_SYNTH)
LP_PROOF_STAGES ?= $(LP_DIR)/synth/stages
LP_REFERENCE_STAGES := $(ECO2_DIR)/synth/stages

# $(call lockstep_lists,SOURCE_COPY,WORK_DIR)
define lockstep_lists
	python3 lp/lockstep/make_lockstep.py --reference $(ECO2_SRC) --candidate $(1) \
	  --idle $(LOCKSTEP_IDLE) --models models/*.v --cell-model $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --out $(2)/lockstep
endef

# $(call hold_and_prove,SOURCE_COPY,NETLIST,STAGES_DIR,WORK_DIR)
define hold_and_prove
	rm -rf $(4)
	mkdir -p $(4)
	$(call lockstep_lists,$(1),$(4))
	python3 lp/lockstep/bypass_gates.py $(2) $(4)/lockstep/idle_gates.txt $(4)/bypassed.v \
	  $(foreach pattern,$(LP_PROOF_SETTLED_GATES),'$(pattern)')
	status=0; \
	$(PROVE_LP_EQUIVALENCE) $(4)/bypassed.v $(4)/proof $(3) $(LP_REFERENCE_STAGES) $(4)/lockstep/register_map.txt \
	  $(ECO2_RTL) || status=$$?; \
	echo $$status > $(4)/status
endef

lp-proof: $(LOCKSTEP_CANDIDATE_TARGET) $(LP_PROOF_NETLIST) eco2-source eco2-synth
	$(call hold_and_prove,$(LOCKSTEP_CANDIDATE),$(LP_PROOF_NETLIST),$(LP_PROOF_STAGES),$(LP_PROOF_DIR)/bypassed)
	test "$$(cat $(LP_PROOF_DIR)/bypassed/status)" = 0
	@echo "lp-proof: pass, the netlist with the gates of the idle groups, memories and chain stages bypassed equals 1.2"

lp-proof-full: $(LOCKSTEP_CANDIDATE_TARGET) $(LP_PROOF_NETLIST) eco2-source eco2-synth
	rm -rf $(LP_PROOF_DIR)/full
	mkdir -p $(LP_PROOF_DIR)/full
	$(call lockstep_lists,$(LOCKSTEP_CANDIDATE),$(LP_PROOF_DIR)/full)
	$(PROVE_LP_EQUIVALENCE) $(LP_PROOF_NETLIST) $(LP_PROOF_DIR)/full/proof $(LP_PROOF_STAGES) $(LP_REFERENCE_STAGES) \
	  $(LP_PROOF_DIR)/full/lockstep/register_map.txt $(ECO2_RTL)

# Seeded fault of the proof
# A gate's enable is changed in a copy of the candidate, which is then
# synthesized and proved as above. The proof must find the difference. By
# default the host's noise register loses its reset, whose cycle the gate
# no longer opens for.
LP_PROOF_FAULT_DIR ?= build/lp/proof_fault
LP_PROOF_FAULT_FILE ?= rtl/brp_host.sv
LP_PROOF_FAULT_FROM ?= .enable  (reset | (write_now & (write_addr == ADDR_NOISE))),
LP_PROOF_FAULT_TO ?= .enable  (write_now & (write_addr == ADDR_NOISE)),

lp-proof-fault: $(LOCKSTEP_CANDIDATE_TARGET) eco2-source eco2-synth
	rm -rf $(LP_PROOF_FAULT_DIR)
	mkdir -p $(LP_PROOF_FAULT_DIR)/synth
	cp -r $(LOCKSTEP_CANDIDATE) $(LP_PROOF_FAULT_DIR)/src
	sed -i 's|$(LOCKSTEP_CANDIDATE)/|$(LP_PROOF_FAULT_DIR)/src/|g' $(LP_PROOF_FAULT_DIR)/src/design.json
	python3 lp/lockstep/replace_once.py $(LP_PROOF_FAULT_DIR)/src/$(LP_PROOF_FAULT_FILE) \
	  '$(LP_PROOF_FAULT_FROM)' '$(LP_PROOF_FAULT_TO)'
	$(SYNTHESIZE) $(LP_PROOF_FAULT_DIR)/synth \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_PROOF_FAULT_DIR)/src/design.json) \
	  > $(LP_PROOF_FAULT_DIR)/synth/synth.log 2>&1 || { tail -20 $(LP_PROOF_FAULT_DIR)/synth/synth.log; exit 1; }
	$(call hold_and_prove,$(LP_PROOF_FAULT_DIR)/src,$(LP_PROOF_FAULT_DIR)/synth/$(TOP).synth.v,$(LP_PROOF_FAULT_DIR)/synth/stages,$(LP_PROOF_FAULT_DIR)/bypassed)
	if [ "$$(cat $(LP_PROOF_FAULT_DIR)/bypassed/status)" = 0 ]; then echo "lp-proof-fault: the seeded fault was proved equal"; exit 1; fi
	test "$$(cat $(LP_PROOF_FAULT_DIR)/bypassed/status)" = 1 \
	  || { echo "lp-proof-fault: the proof ended without finding the difference"; exit 1; }
	@echo "lp-proof-fault: pass, the seeded fault was found"

# Unit proofs
# A unit whose gates all follow load conditions is proved alone, its 1.3
# synthesis against the 1.2 RTL of the same unit. The other units gate
# stages on their valids, gate memory clocks or change an internal port,
# and are left to the lockstep and to the whole-block proof above.
LP_PROOF_UNITS ?= brp_host
LP_UNIT_FAULT_DIR ?= build/lp/proof_units_fault

.PHONY: lp-proof-units lp-proof-units-fault
lp-proof-units: lp-source eco2-source
	status=0; \
	for unit in $(LP_PROOF_UNITS); do \
	  $(PROVE_LP_UNIT) $$unit $(LP_PROOF_DIR)/units/$$unit $(LP_SRC)/rtl $(ECO2_SRC)/rtl || status=1; \
	done; \
	test $$status = 0
	@echo "lp-proof-units: pass, $(LP_PROOF_UNITS) of 1.3 proved equal to 1.2 with clock gates read as enables"

# The host's noise gate without its reset term must be found unequal.
lp-proof-units-fault: lp-source eco2-source
	rm -rf $(LP_UNIT_FAULT_DIR)
	mkdir -p $(LP_UNIT_FAULT_DIR)
	cp -r $(LP_SRC)/rtl $(LP_UNIT_FAULT_DIR)/rtl
	python3 lp/lockstep/replace_once.py $(LP_UNIT_FAULT_DIR)/$(LP_PROOF_FAULT_FILE) \
	  '$(LP_PROOF_FAULT_FROM)' '$(LP_PROOF_FAULT_TO)'
	status=0; \
	$(PROVE_LP_UNIT) brp_host $(LP_UNIT_FAULT_DIR)/proof $(LP_UNIT_FAULT_DIR)/rtl $(ECO2_SRC)/rtl || status=$$?; \
	test $$status = 1 || { echo "lp-proof-units-fault: the seeded fault was not found unequal (exit $$status)"; exit 1; }
	@echo "lp-proof-units-fault: pass, the seeded fault was found"
