# Clock-domain crossings, shared by both modes

# The lane clocks have no phase relation to core_clk or to each other, so each
# crossing is bounded from its source to the first synchronizer stage whatever
# the trees do, and has no hold check. No clock groups are declared, so any
# other path between the clocks is timed and shows up.
set crossing_bound 700

# Gray pointer buses
foreach lane {0 1 2 3} {
  set write_gray [get_cells u_lane$lane.wr_gray_q*]
  set write_sync [get_pins u_lane$lane.u_rd_sync.stage1_q*/D]
  # Write pointer of lane N into core_clk, at most 700 ps from flop to synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from $write_gray -to $write_sync
  # Write pointer, asynchronous capture
  set_false_path -hold -from $write_gray -to $write_sync

  set read_gray [get_cells u_lane$lane.rd_gray_q*]
  set read_sync [get_pins u_lane$lane.u_wr_sync.stage1_q*/D]
  # Read pointer of lane N into lane_clkN, at most 700 ps from flop to synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from $read_gray -to $read_sync
  # Read pointer, asynchronous capture
  set_false_path -hold -from $read_gray -to $read_sync
}

# Reset synchronizers
# Each reset pin enters only the synchronizer of its own clock, and is timed to
# that clock. The other domain resynchronizes that synchronizer's second flop,
# so each reset crossing is bounded flop to flop and has no hold check.
set core_reset_flop [get_cells u_core_reset_sync.u_sync.stage2_q*]
foreach lane {0 1 2 3} {
  set lane_reset_flop [get_cells u_lane${lane}_wr_lane_reset_sync.u_sync.stage2_q*]

  # core reset into the write side of lane N
  set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_flop \
    -to [get_pins u_lane${lane}_wr_core_reset_sync.u_sync.stage1_q*/D]
  # core reset into lane N, asynchronous capture
  set_false_path -hold -from $core_reset_flop -to [get_pins u_lane${lane}_wr_core_reset_sync.u_sync.stage1_q*/D]

  # lane N reset into its read side
  set_max_delay $crossing_bound -ignore_clock_latency -from $lane_reset_flop \
    -to [get_pins u_lane${lane}_rd_reset_sync.u_sync.stage1_q*/D]
  # lane N reset into core_clk, asynchronous capture
  set_false_path -hold -from $lane_reset_flop -to [get_pins u_lane${lane}_rd_reset_sync.u_sync.stage1_q*/D]
}
