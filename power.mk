# Register gating report of the 1.2 workload
#
# The workload runs on the 1.2 source copy beside a second top that dumps
# the registers and enables of the core units. Flop counts and the power per
# flop and per clock gate come from the 1.2 sign-off's power table, so the
# 1.2 sign-off must have run before.

POWER_DIR := build/power
POWER_DUMP := $(POWER_DIR)/workload.vcd
POWER_TABLE ?= build/signoff/$(TOP)-$(ECO2)/power/instances.tsv

.PHONY: power-report
power-report: $(POWER_DIR)/gating.txt

$(POWER_DUMP): $(ECO2_DESIGN) scripts/power_dump.sv
	@mkdir -p $(@D)
	$(SIMULATE_DUMP) $(ECO2_RTL) models/*.v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(ECO2_SRC)/tb/foxglove_brp_tb.sv scripts/power_dump.sv --top foxglove_brp_tb --top power_dump \
	  +test=workload +power_dump=$@.new > $(@D)/workload.log 2>&1 || { tail -20 $(@D)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/workload.log || { tail -20 $(@D)/workload.log; exit 1; }
	mv $@.new $@

$(POWER_TABLE):
	@echo "power-report: $@ is missing, run make eco2-signoff first"; exit 1

$(POWER_DIR)/gating.txt: $(POWER_DUMP) $(POWER_TABLE) scripts/power_groups.py
	python3 scripts/power_groups.py --vcd $(POWER_DUMP) --instances $(POWER_TABLE) --out $@.new
	mv $@.new $@
