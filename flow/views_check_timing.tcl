# Read-back of the gate netlist, SPEF and one mode's constraints by the timer
# Environment: VIEW_DIR, VIEW_MODE, VIEW_CORNER (slow or fast), CHECK_SDC,
# PLATFORM_DIR; FIGURES_FILE to keep the figures, COMPARE_FIGURES and
# TOLERANCE (ps) to hold them to another session's
# CHECK_SDC is the standalone view, or the project's own constraints, which
# are read the same way so that the two sessions' figures can be compared.

set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc_file $::env(CHECK_SDC)
set design foxglove_brp

# Libraries of the corner
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Netlist and parasitics
read_verilog [file join $view_dir $design.v]
if {![link_design $design]} {
  puts "views_check: FAIL $design did not link"
  exit 1
}
read_spef [file join $view_dir $design.spef]

# Constraints
set ::clock_tree_built 1
read_sdc $sdc_file

# Parasitics on every loaded net
# Spare outputs of the adder cells (CON) drive nothing and have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [$pin net] eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]] > 0} {
    puts "views_check: $name drives a load and has no parasitics"
    incr loaded
  }
}

# Figures
set setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
with_output_to_variable issues {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set issue_lines [llength [lsearch -all -inline -not [split $issues "\n"] ""]]
puts $issues

set figures [list setup $setup hold $hold check_setup $issue_lines]
puts "views_check: $mode $corner [file tail $sdc_file] $figures unannotated_loads $loaded"
if {$loaded > 0} {
  exit 1
}

# Figures against those of another session
# The standalone view refers every budget to one register chosen over both
# corners, where a session of the project's constraints chooses it for its
# own corner, so the slacks may differ by a few ps.
if {[info exists ::env(FIGURES_FILE)]} {
  set handle [open $::env(FIGURES_FILE) w]
  puts $handle $figures
  close $handle
}
if {[info exists ::env(COMPARE_FIGURES)]} {
  set handle [open $::env(COMPARE_FIGURES)]
  set other [string trim [read $handle]]
  close $handle
  set tolerance $::env(TOLERANCE)
  set failures 0
  foreach name {setup hold} {
    if {abs([dict get $figures $name] - [dict get $other $name]) > $tolerance} {
      puts "views_check: FAIL $name [dict get $figures $name] against [dict get $other $name]"
      incr failures
    }
  }
  if {[dict get $figures check_setup] != [dict get $other check_setup]} {
    puts "views_check: FAIL check_setup reports [dict get $figures check_setup] lines against [dict get $other check_setup]"
    incr failures
  }
  if {$failures > 0} {
    exit 1
  }
  puts "views_check: $mode $corner PASS, within $tolerance ps of the project's constraints"
}
