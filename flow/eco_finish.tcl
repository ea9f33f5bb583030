# ECO fill and the final database
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage $::env(ECO_FINISH_FROM)
set block [ord::get_db_block]
set record [open [file join $::env(RESULTS_DIR) final_record.txt] w]

# Fill
# Plain fill cells, as in 1.0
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
puts $record "supply pins open: $unconnected"
close $record
if {$unconnected > 0} {
  error "eco: $unconnected supply pins open"
}

write_db [file join $::env(RESULTS_DIR) final.odb]
write_def [file join $::env(RESULTS_DIR) final.def]
