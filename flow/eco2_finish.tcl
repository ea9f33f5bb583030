# Final 1.2 database from the spliced DEF, on the technology and cells of the 1.1 database
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(ECO2_START)
set db [ord::get_db]
set record [open [file join $::env(RESULTS_DIR) final_record.txt] w]

# DEF carries no dont_touch, so the flags of the start (spare cells and their
# tie nets) are taken over by name.
set held_insts {}
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_insts [$inst getName]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
  }
}
odb::dbChip_destroy [$db getChip]

read_def [file join $::env(RESULTS_DIR) final.def]
set block [ord::get_db_block]
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts $record "dont_touch taken over: [llength $held_insts] cells, [llength $held_nets] nets"

set antenna_violations [check_antennas -report_file [file join $::env(RESULTS_DIR) final_antenna.rpt]]
puts $record "antenna violations: $antenna_violations"
close $record

write_db [file join $::env(RESULTS_DIR) final.odb]
# Read back from the database, for the comparison with the start
write_def [file join $::env(RESULTS_DIR) final_readback.def]

if {$antenna_violations > 0} {
  error "eco2: $antenna_violations antenna violations in the final database"
}
