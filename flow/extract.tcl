# Parasitics of the final routed database, written as SPEF beside the final DEF
# Environment: RESULTS_DIR, PLATFORM_DIR, NUM_CORES; settings in config.mk
#
# The kit has one set of extraction rules (one density model). Sign-off uses
# that set at every corner, so one extraction serves the slow, typical and
# fast corners alike: there is no separate max-RC or min-RC set to take.
# The session only reads the final database and never writes it back, since
# extraction drops the router's patches from the database it runs on.
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $::env(RESULTS_DIR) final.odb]

set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
if {![file exists $rules]} {
  error "extract: rules $rules not found"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [file join $::env(RESULTS_DIR) final.spef]
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "extract: $spef not written"
}
puts "extract: wrote $spef ([file size $spef] bytes)"
