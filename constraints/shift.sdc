# Foxglove-BRP scan shift mode (ps, fF)

set_units -time ps -capacitance fF

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Tester clocks
# All five clock pins are driven by the tester at 100 MHz.
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Tester timing
# Every port is given 2 ns each way, against the mean arrival of the clock of its logic.
set tester 2000
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {cmd_data* cmd_first cmd_last cmd_valid res_ready core_rst_n scan_en}]
set_input_delay {*}$core_outside -max $tester $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {cmd_ready res_data* res_first res_last res_valid}]
set_output_delay {*}$core_outside -max $tester $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

foreach lane {0 1 2 3} {
  set lane_outside($lane) [at_mean_arrival lane_clk$lane]
  set lane_inputs [get_ports "lane${lane}_* lane_rst_n$lane"]
  set_input_delay {*}$lane_outside($lane) -max $tester $lane_inputs
  set_input_delay {*}$lane_outside($lane) -min 0 $lane_inputs
}

# Scan chains
# Chain N (0 to 3) runs in lane N and chains 4 to 15 on core_clk.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set chain_outside $lane_outside($chain)
  } else {
    set chain_outside $core_outside
  }
  set_input_delay {*}$chain_outside -max $tester [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max $tester [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

source constraints/crossings.sdc
