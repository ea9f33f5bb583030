# First global placement, whose cell positions the scan chains are stitched by
# Environment: RESULTS_DIR, SDC_FILE, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_pdn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 6_global
