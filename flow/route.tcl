# Global and detailed routing, with timing repair on the global routes
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 9_cts {slow fast}

# Layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Global route
# It stops with an error on any overflow left.
set congestion_report [file join $::env(RESULTS_DIR) 10_route_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes
global_route -start_incremental
hold_port_trees {scan_en core_rst_n} 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_port_trees {scan_en core_rst_n} 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 10_global

# Detailed routing takes most of the stage's time, so a placement that
# misses setup by more than the margin below stops here.
set worst [sta::worst_slack -max]
if {$worst < -$::env(GLOBAL_ROUTE_SETUP_MISS)} {
  error "route: setup misses by [format %.1f [expr {-$worst}]] ps on global routes"
}

# Detailed route
set violations_report [file join $::env(RESULTS_DIR) 10_route_drc.rpt]
detailed_route \
  -output_drc $violations_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Antennas
# The detailed router cures what it finds. The check runs again on the final
# wires, and the stage stops on anything left, since ASAP7 has no diode cell
# to repair with.
set antenna_violations [check_antennas -report_file [file join $::env(RESULTS_DIR) 10_route_antenna.rpt]]

save_stage 10_route

set report [open $violations_report]
set route_violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$route_violations > 0 || $antenna_violations > 0} {
  error "route: $route_violations router violations and $antenna_violations antenna violations left (see $violations_report)"
}
