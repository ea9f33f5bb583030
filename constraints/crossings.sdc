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
# core_rst_n is timed to core_clk and lane_rst_nN to lane_clkN. Each also enters
# a synchronizer in the other clock, and only there does it reach that clock.
foreach lane {0 1 2 3} {
  # core_rst_n into the write side of lane N
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks lane_clk$lane]
  # core_rst_n into lane N, asynchronous capture
  set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks lane_clk$lane]

  # lane_rst_nN into the read side of lane N
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports lane_rst_n$lane] -to [get_clocks core_clk]
  # lane_rst_nN into core_clk, asynchronous capture
  set_false_path -hold -from [get_ports lane_rst_n$lane] -to [get_clocks core_clk]
}
