# Derates and port electricals shared by every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they take 10% both ways.
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
# The MAC sits across the die, so the east outputs see 10 fF of wire and pin.
set_load 10 [get_ports {cmd_ready res_data* res_first res_last res_valid}]
set_load 4 [get_ports scan_out*]
