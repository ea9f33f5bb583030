# Interface timing of the Liberty model against the routed block, one corner
# Environment: VIEW_DIR, VIEW_CORNER (slow, typical or fast), ROLE (block or
# model), REPORT_DIR, PLATFORM_DIR; TOLERANCE (ps) for the model role
#
# Both sessions read the standalone functional constraints with every budget
# counted from the clock at the block's pin (the reference registers taken
# out), since the model has no inside register to refer to. That shifts a
# mean-referenced budget by the same latency in both, so the differences
# stand. The block session writes its slacks, and the model session times
# the model under a wrapper and writes the table.

foreach name {VIEW_DIR VIEW_CORNER ROLE REPORT_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "model_interface: $name is not set"
    exit 1
  }
}
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set role $::env(ROLE)
set report_dir $::env(REPORT_DIR)
set design foxglove_brp
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $report_dir

# Ports and checks compared
set compared {}
foreach lane {0 1 2 3} {
  foreach port [list lane${lane}_data\[0\] lane${lane}_valid lane${lane}_marker] {
    lappend compared [list $port input max] [list $port input min]
  }
}
foreach port {cmd_data[0] cmd_data[31] cmd_valid} {
  lappend compared [list $port input max] [list $port input min]
}
foreach port {res_data[0] res_data[63] res_valid} {
  lappend compared [list $port output max] [list $port output min]
}

# Standalone constraints, one command a line
set handle [open [file join $view_dir $design.func.sdc]]
set commands {}
set references {}
set command ""
foreach line [split [read $handle] "\n"] {
  append command [string trimright $line "\\"]
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $command -> clock pin]} {
      dict set references $clock $pin
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
    lappend commands $command
  }
  set command ""
}
close $handle

proc worst_slack {port direction bound} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $bound -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $bound -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set block_file [file join $report_dir block_$corner.tsv]

if {$role eq "block"} {
  # Routed netlist with its parasitics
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
  read_verilog [file join $view_dir $design.v]
  if {![link_design $design]} {
    puts "model_interface: FAIL $design did not link"
    exit 1
  }
  read_spef [file join $view_dir $design.spef]
  foreach command $commands {
    eval $command
  }

  set handle [open $block_file w]
  foreach item $compared {
    lassign $item port direction bound
    puts $handle "$port\t$bound\t[worst_slack $port $direction $bound]"
  }

  # Clock arrival at each reference register, from which the standalone
  # view counts the budgets of that clock's ports. The paths above have
  # updated the timing, which the arrivals need.
  dict for {clock pin} $references {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    puts $handle [format "reference\t%s\t%s\t%.1f\t%.1f" $clock $pin $late $early]
  }
  close $handle
  puts "model_interface: block slacks at $corner in $block_file"
  exit 0
}

if {$role ne "model"} {
  puts "model_interface: unknown role $role"
  exit 1
}

# Model under a wrapper
# The model's arcs are written without the on-chip variation, so the
# derates of the standalone view apply to them as to any other cell.
set library ${design}_[string tolower $process]
read_liberty [file join $view_dir $library.lib]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
  puts "model_interface: FAIL no cell $design in $library"
  exit 1
}

set buses {}
set scalars {}
foreach pin [get_lib_pins $library/$design/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set directions $name $direction
    lappend scalars $name
  }
}
# Pins of the model against those of the abstract
set model_pins {}
foreach pin [get_lib_pins $library/$design/*] {
  set name [get_name $pin]
  if {![dict exists $buses $name]} {
    lappend model_pins $name
  }
}
set handle [open [file join $view_dir $design.lef]]
set abstract_pins {}
foreach {- name} [regexp -all -inline -line {^  PIN (\S+)$} [read $handle]] {
  if {$name ni {VDD VSS}} {
    lappend abstract_pins $name
  }
}
close $handle
if {[lsort $model_pins] ne [lsort $abstract_pins]} {
  puts "model_interface: FAIL the model's [llength $model_pins] pins differ from the abstract's [llength $abstract_pins]"
  exit 1
}

set declarations {}
set connections {}
set names {}
foreach name [lsort -unique [concat $scalars [dict keys $buses]]] {
  if {[dict exists $buses $name]} {
    set bits [lsort -integer [dict get $buses $name]]
    lappend declarations "  [dict get $directions $name] \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  } else {
    lappend declarations "  [dict get $directions $name] $name;"
  }
  lappend connections "    .$name\($name\)"
  lappend names $name
}
set wrapper [file join $report_dir model_top.v]
set handle [open $wrapper w]
puts $handle "module model_top ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
if {![link_design model_top]} {
  puts "model_interface: FAIL the wrapper did not link"
  exit 1
}

# Port constraints of the standalone view
foreach command $commands {
  if {[regexp {get_(pins|cells|lib_cells|nets)|^current_design} $command]} {
    continue
  }
  eval $command
}

# Block's slacks
if {![file exists $block_file]} {
  puts "model_interface: FAIL $block_file not found"
  exit 1
}
set handle [open $block_file]
set reference_lines {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {[string match "reference\t*" $line]} {
    lassign [split $line "\t"] - clock pin late early
    lappend reference_lines [format "# %-10s %6.1f %6.1f  %s" $clock $late $early $pin]
    continue
  }
  lassign [split $line "\t"] port bound slack
  dict set block_slacks $port,$bound $slack
}
close $handle

# Table
set report_file [file join $view_dir interface_[string tolower $process].rpt]
set report [open $report_file w]
puts $report "# Liberty model $library against the routed block, func mode, corner $corner ($process)"
puts $report "# slack in ps, budgets counted from the clock at the block's pin; difference = model - block"
puts $report "# The standalone view counts the budgets from these registers' clock arrival (ps, late and early)."
puts $report "# Hold slack of a core_clk port read here is lower than at the top by about that arrival."
puts $report [join $reference_lines "\n"]
puts $report [format "%-16s %-6s %-12s %8s %8s %10s" port check against model block difference]
set failures 0
set largest 0.0
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 10.0}]
foreach item $compared {
  lassign $item port direction bound
  set check [dict get {max setup min hold} $bound]
  if {$direction eq "output"} {
    set check [dict get {max out_max min out_min} $bound]
  }
  set clock core_clk
  if {[regexp {^lane([0-3])_} $port -> lane]} {
    set clock lane_clk$lane
  }
  set model [worst_slack $port $direction $bound]
  set block [expr {[dict exists $block_slacks $port,$bound] ? [dict get $block_slacks $port,$bound] : ""}]
  if {$model eq "" || $block eq ""} {
    puts $report [format "%-16s %-6s %-12s %8s %8s %10s" $port $check $clock [expr {$model eq "" ? "missing" : $model}] \
      [expr {$block eq "" ? "missing" : $block}] -]
    incr failures
    continue
  }
  set difference [expr {$model - $block}]
  if {abs($difference) > abs($largest)} {
    set largest $difference
  }
  if {abs($difference) > $tolerance} {
    incr failures
  }
  puts $report [format "%-16s %-6s %-12s %8.1f %8.1f %+10.1f" $port $check $clock $model $block $difference]
}
puts $report [format "# largest difference %+.1f ps over %d checks, tolerance %.1f ps" $largest [llength $compared] $tolerance]
close $report
puts "model_interface: table at $corner in $report_file"
if {$failures > 0} {
  puts "model_interface: FAIL $failures checks have no path or differ by more than $tolerance ps"
  exit 1
}
