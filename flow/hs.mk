# Foxglove-BRP release 1.4 layout settings, over config.mk

# Spare cells, by the rule of 1.3
export SPARE_REACH = 25
export SPARE_HOST_GROUPS = 5
export SPARE_HOST_REGISTERS = u_host.*_count* u_host.parse_state*

# Clock tree stage, on the database with the spare cells
export CTS_START = 8_spares
