# Foxglove-BRP release 1.4: the 1.3 function with core_clk at 1.25 GHz

HS := hs
HS_DIR := build/$(HS)
HS_SDC := constraints/hs/func.sdc

.PHONY: hs-measure

# Timing of a layout at 800 ps
# The failing setup end points of the 1.3 layout, with its own parasitics, at
# the slow corner under the grade's functional constraints, and its shift
# mode, sorted by unit and kind
HS_MEASURE := $(HS_DIR)/measure
HS_MEASURE_DEF ?= $(LP_PNR)/final.def
HS_MEASURE_SPEF ?= $(LP_PNR)/final.spef

hs-measure: $(HS_MEASURE_DEF) $(HS_MEASURE_SPEF)
	@mkdir -p $(HS_MEASURE)
	DEF=$(HS_MEASURE_DEF) SPEF=$(HS_MEASURE_SPEF) SDC=$(HS_SDC) CORNER=slow REPORT=$(HS_MEASURE)/func.txt \
	  $(TIME_SESSION) scripts/speed_paths.tcl > $(HS_MEASURE)/func.log 2>&1 || { tail -20 $(HS_MEASURE)/func.log; exit 1; }
	DEF=$(HS_MEASURE_DEF) SPEF=$(HS_MEASURE_SPEF) SDC=constraints/shift.sdc CORNER=slow REPORT=$(HS_MEASURE)/shift.txt \
	  $(TIME_SESSION) scripts/speed_paths.tcl > $(HS_MEASURE)/shift.log 2>&1 || { tail -20 $(HS_MEASURE)/shift.log; exit 1; }
	python3 scripts/speed_table.py $(HS_MEASURE)/func.txt $(HS_MEASURE)/shift.txt > $(HS_MEASURE)/table.txt
	cat $(HS_MEASURE)/table.txt
