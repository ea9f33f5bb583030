# Foxglove-BRP layout settings

export DESIGN_NAME = foxglove_brp
export PLATFORM = asap7

# Libraries, slow corner
export ASAP7_USE_VT = RVT LVT SLVT
export MACROS = fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.08
# Frozen outline (RTL freeze): 54% of the synthesized netlist at W = 8 with
# scan flops and macros, snapped to 3,943 sites and 493 rows
export CORE_WIDTH = 212.922
export CORE_HEIGHT = 133.11
export PLACE_SITE = asap7sc7p5t

# Regions, as shares of the core width
export LANE_REGION_END = 0.05
export BANK_REGION_START = 0.60
export HOST_REGION_START = 0.88

# Macros
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export BANK_CHANNEL = 20.0
export WINDOW_CHANNEL = 20.0

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export LANE_PIN_PITCH = 0.384

# Power grid
export TAP_DISTANCE = 25
export PDN_M9_WIDTH = 0.36
export PDN_M9_PITCH = 10.0
export PDN_MACRO_M9_WIDTH = 0.36
export PDN_MACRO_M9_PITCH = 1.5
# An M8 strap runs between the stack pads of a row's two rails, 0.23 um apart
export PDN_M8_WIDTH = 0.128
export PDN_M8_PITCH = 10.0
export PDN_CUT_PITCH = 0.114

# Scan
export SCAN_CORE_CHAINS = 12
export SCAN_SYNC_FIRST_STAGE = stage1_q

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Port buffers, added ahead of the clock tree
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW = 60
export CTS_MAX_SLEW = 60
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_SL

# Timing repair (ps)
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# Routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Largest setup miss (ps) on global routes that goes on to detailed routing
export GLOBAL_ROUTE_SETUP_MISS = 30

# Fill, largest first
export FILL_SIZES = FILLER FILLERxp5
