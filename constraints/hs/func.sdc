# Foxglove-BRP release 1.4 functional mode: core_clk at 1.25 GHz (ps, fF)

set_units -time ps -capacitance fF

# Clocks stay ideal until the tree is built. The flow sets ::clock_tree_built to 1 and
# reads this file again after clock tree synthesis, so that the port budgets follow the tree.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 1136.4 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 34.1 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk$lane]
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
if {[info exists ::scan_en_free] && $::scan_en_free} {
  # Placement and repair leave scan_en free so that hold repair also covers the shift
  # paths. It then reaches flops of all five clocks, and it is static in both modes.
  set_false_path -from [get_ports scan_en]
} else {
  # Functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Lane inputs
# The PHY launches from its own copy of lane_clkN and never sees our tree, so the
# lane ports are timed against the clock at the pin.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_* lane_rst_n$lane"]
  set_input_delay -clock lane_clk$lane -max 400 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 0 $lane_inputs
}

# Command and result streams
# The MAC balances to the core clock root, so these budgets count from the mean arrival
# of core_clk at our registers.
set core_outside [at_mean_arrival core_clk]
set east_inputs [get_ports {cmd_data* cmd_first cmd_last cmd_valid res_ready}]
set_input_delay {*}$core_outside -max 450 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set east_outputs [get_ports {cmd_ready res_data* res_first res_last res_valid}]
set_output_delay {*}$core_outside -max 550 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Core reset and scan enable
set_input_delay {*}$core_outside -max 500 [get_ports {core_rst_n scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_en}]

# Scan chains
# Chain N (0 to 3) runs in lane N and chains 4 to 15 on core_clk. Half a period each way.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set chain_outside [at_mean_arrival lane_clk$chain]
  } else {
    set chain_outside $core_outside
  }
  set_input_delay {*}$chain_outside -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

source constraints/crossings.sdc
