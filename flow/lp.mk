# Foxglove-BRP release 1.3 layout settings, over config.mk

# Spare cells
export SPARE_REACH = 25
# Room for a change of 1.2's size (41 gates) beside the host's counters and
# parser: five groups of the usual mix at the median of these registers
export SPARE_HOST_GROUPS = 5
export SPARE_HOST_REGISTERS = u_host.*_count* u_host.parse_state*

# Clock tree stage, on the database with the spare cells
export CTS_START = 8_spares

# Clock tree for power
# LVT buffers at a 70 ps slew target (SS) reach about 250 ps of insertion,
# within 350 ps, and keep the register clock pins near 57 ps at TT against
# the 60 ps bar. RVT buffers needed more of them for more power and 300 ps.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_MAX_SLEW = 70
