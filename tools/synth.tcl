# Foxglove-BRP synthesis at the slow corner (gatesyn)
#   gatesyn tools/synth.tcl OUT_DIR SOURCES..

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Libraries
# Standard cells first: the first library read sets the units (ps, fF), and the
# macros' typical-only Liberty is written in ns and pF.
foreach vt {RVT LVT SLVT} {
  read_liberty \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Barred cells
# Every flop must have a scan twin for the scan swap after the floorplan, so the
# Q-output and set/reset flops and the latches go. Scan flops are added by the
# scan swap itself. The sub-x1 sizes are barred as in the platform, for pin access.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Registers
# Registers keep their names and their polarity, and equal or constant ones stay,
# so that the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top foxglove_brp {*}$sources
# The functional constraints, or a grade's own (SYNTH_SDC). These source the
# shared files in constraints/ and sign-off's helper, so both folders are
# opened to them.
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne "constraints/func.sdc"} {
  read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl
  read_sdc -read_dir constraints $::env(SYNTH_SDC)
} else {
  read_sdc -read_dir /opt/signoff constraints/func.sdc
}

# A grade that misses its clock may ask for more effort (SYNTH_EFFORT)
set effort {}
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages

# Reports
file mkdir $out/reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_wns -digits 1 > $out/reports/wns.txt
report_tns -digits 1 >> $out/reports/wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt

# Worst path into each clock, register to register and from anywhere, then the ports
set paths $out/reports/paths.txt
file delete $paths
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  report_checks -path_delay max -from [all_registers -clock $clock] -to [get_clocks $clock] -digits 1 >> $paths
  report_checks -path_delay max -to [get_clocks $clock] -digits 1 >> $paths
}
report_checks -path_delay max -from [all_inputs] -digits 1 >> $paths
report_checks -path_delay max -to [all_outputs] -digits 1 >> $paths

write_netlist $out/foxglove_brp.synth.v
