# Standalone constraints of one mode, written from the routed block
# Environment: VIEW_DIR, VIEW_MODE (func or shift), PLATFORM_DIR; VIEW_RUN names the run
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set design foxglove_brp
set source_sdc constraints/$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)]} {
  set source_sdc $::env(FUNC_SDC)
}

# Libraries of the slow and fast corners
# The port budgets count from the register nearest the mean clock arrival at
# both corners, so both are loaded while the references are chosen.
define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Routed netlist and its parasitics, the views already written
# The reference registers are chosen by the same timer that signs off, which
# leaves the registers behind a clock gate unclocked in shift mode.
read_verilog [file join $view_dir $design.v]
if {![link_design $design]} {
  puts "views_sdc: FAIL $design did not link"
  exit 1
}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $view_dir $design.spef]
}

set ::clock_tree_built 1
read_sdc $source_sdc

set written [file join $view_dir $design.$mode.written.sdc]
write_sdc -digits 4 $written
set handle [open $written]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
file delete $written

# Driving cells are written with the library of the slow corner. The name
# is dropped, so that the cell is found in whichever corner the top loads.
set body {}
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[regexp {^\s*source\s} $line] || [string match "*/opt/signoff*" $line]} {
    puts "views_sdc: FAIL $mode constraints still depend on an outside file: $line"
    exit 1
  }
  lappend body $line
}

set run [expr {[info exists ::env(VIEW_RUN)] ? ", run $::env(VIEW_RUN)" : ""}]
set header [list \
  "# $design $mode mode, standalone (ps, fF): written by flow/views_sdc.tcl from $source_sdc on the routed netlist with its SPEF$run" \
  "set_units -time ps -capacitance fF"]
set output [file join $view_dir $design.$mode.sdc]
set handle [open $output w]
puts $handle [join [concat $header $body] "\n"]
close $handle
puts "views_sdc: wrote $output ([llength $body] lines)"
