# Parasitics of an ECO stage's database, written as SPEF beside it
# The session never writes the database back, since extraction drops the
# router's patches from the database it runs on.
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(EXTRACT_STAGE)
read_db [file join $::env(RESULTS_DIR) $stage.odb]

set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
if {![file exists $rules]} {
  error "extract: rules $rules not found"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [file join $::env(RESULTS_DIR) $stage.spef]
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "extract: $spef not written"
}
puts "extract: wrote $spef ([file size $spef] bytes)"
