# Tool commands for the Makefile (gatesyn, laypnr, poppy, eqcheck)

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4
EQUIV_THREADS ?= 4
SIM_THREADS ?= 4
TIMING_THREADS ?= 4

# Synthesis: OUT_DIR SOURCES..
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Cells, area and estimated slack from a synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# Layout: one stage script, run from the project root
LAYOUT = NUM_CORES=$(LAYOUT_THREADS) laypnr -exit

# Timing session of the own checks: one script, run from the project root
TIME_SESSION = NUM_CORES=$(TIMING_THREADS) laypnr -exit -no_init -threads $(TIMING_THREADS)

# Four-state simulation: sources, then --top TOP
SIMULATE = poppy sim

# A macro for the simulation above: $(SIMULATE_DEFINE)NAME
SIMULATE_DEFINE = -D

# A parameter of the tops for the simulation above: $(SIMULATE_PARAMETER)NAME=VALUE
SIMULATE_PARAMETER = -G

# Four-state simulation whose value-change dump holds unpacked arrays too:
# sources, then --top TOP
SIMULATE_DUMP = poppy sim --threads $(SIM_THREADS) +vcd_arrays

# Gate netlist from X, specify blocks off: sources, then --top TOP
SIMULATE_NETLIST = poppy sim -nospecify --threads $(SIM_THREADS) --seed 1

# Equivalence with the RTL: NETLIST WORK_DIR STAGES_DIR SOURCES..
PROVE_EQUIVALENCE = EQUIV_THREADS=$(EQUIV_THREADS) tools/equivalence.sh

# Versions, for the stamps of the stages that each tool runs
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# Gate netlist of a layout database: $(call layout_netlist,DATABASE,NETLIST)
layout_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) | laypnr -exit /dev/stdin > $(2).log 2>&1

# Register-by-register comparison of two netlists: GOLDEN CANDIDATE WORK_DIR
COMPARE_NETLISTS = EQUIV_THREADS=$(EQUIV_THREADS) tools/compare_netlists.sh

# Four-state simulation of a file list with more than one top:
# $(call simulate_tops,FILE_LIST,TOPS), then plusargs
simulate_tops = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) $(foreach top,$(2),--top $(top))

# Equivalence of a 1.3 netlist with the 1.2 RTL, clock gates as enables:
# NETLIST WORK_DIR STAGES_DIR SOURCES..
PROVE_LP_EQUIVALENCE = EQUIV_THREADS=$(EQUIV_THREADS) tools/lp_equivalence.sh

# Equivalence of one 1.3 unit with the 1.2 unit: UNIT WORK_DIR CANDIDATE_RTL REFERENCE_RTL
PROVE_LP_UNIT = EQUIV_THREADS=$(EQUIV_THREADS) tools/lp_unit_equivalence.sh
