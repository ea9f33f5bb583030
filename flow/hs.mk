# Foxglove-BRP release 1.4 layout settings, over config.mk

# Spare cells, by the rule of 1.3
export SPARE_REACH = 25
export SPARE_HOST_GROUPS = 5
export SPARE_HOST_REGISTERS = u_host.*_count* u_host.parse_state*

# Outputs read inside the block get a buffer of their own at the pin, after
# the spare cells, and the tree stage starts from there
export OUTPUT_PORT_BUFFER = BUFx4_ASAP7_75t_R
export CTS_START = 8_outputs
