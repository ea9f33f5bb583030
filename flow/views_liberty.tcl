# Liberty timing model of the routed block in functional mode, one corner a session
# Environment: VIEW_DIR, VIEW_LOGS, VIEW_CORNER (slow, typical or fast); the
# standalone functional constraints are written first
source [file join [file dirname [info script]] settings.tcl]

# A session holds one corner only. With several loaded, the fast model takes
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set design $::env(DESIGN_NAME)

# Libraries of the corner
# The macros have a typical view only, which every corner takes.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Routed design and its parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
read_db [file join $::env(VIEW_DIR) $design.odb]
read_spef [file join $::env(VIEW_DIR) $design.spef]

# Constraints without the input drivers
# The model would otherwise count the driver of each clock port into every
# arc, where the top's own drivers belong. The standalone view is read with
# its set_driving_cell lines taken out.
set sdc_file [file join $::env(VIEW_DIR) $design.func.sdc]
set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle
set undriven [file join $::env(VIEW_LOGS) $design.func.undriven.sdc]
set handle [open $undriven w]
puts $handle [join [lsearch -all -inline -not $lines "set_driving_cell *"] "\n"]
close $handle
read_sdc $undriven

report_worst_slack -max
report_worst_slack -min

set library ${design}_[string tolower $process]
write_timing_model -library_name $library -cell_name $design [file join $::env(VIEW_DIR) $library.lib]
