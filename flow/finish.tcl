# Fill, supplies and the final database
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 10_route

set block [ord::get_db_block]

# Fill
# Plain fill cells only. Decap cells placed after routing can break spacing
# to the wires that pass over them.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  foreach size $::env(FILL_SIZES) {
    lappend fillers ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose

global_connect

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "finish: $unconnected supply pins open"
}

save_stage 11_final
write_db [file join $::env(RESULTS_DIR) final.odb]
write_def [file join $::env(RESULTS_DIR) final.def]
