# Setup and hold slack of named end points, with the worst of the design, in
# one mode at one corner
# Environment: DEF, SPEF, MODE (func or shift), CORNER (slow or fast),
# ENDPOINTS (one pin a line), REPORT; PLATFORM_DIR and NUM_CORES optional

foreach name {DEF SPEF MODE CORNER ENDPOINTS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "endpoint_slack: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file constraints/$mode.sdc
foreach file [list $::env(DEF) $::env(SPEF) $::env(ENDPOINTS) $sdc_file] {
  if {![file exists $file]} {
    puts "endpoint_slack: $file not found"
    exit 1
  }
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Libraries of the corner
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "endpoint_slack: unknown corner $corner"
    exit 1
  }
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
set macros {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Layout, constraints and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(SPEF)

# Slack in ps, or a failure when the timer has none for a pin
proc slack_ps {pin bound} {
  set value [get_property $pin [expr {$bound eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e9} {
    puts "endpoint_slack: no $bound slack at [get_full_name $pin]"
    exit 1
  }
  return [format %.1f $value]
}

report_worst_slack -max
report_worst_slack -min
set out [open $::env(REPORT) w]
puts $out "# mode $mode, corner $corner, [file tail $::env(DEF)] with [file tail $::env(SPEF)]"
puts $out "# end point, setup slack (ps), hold slack (ps)"
set count 0
set handle [open $::env(ENDPOINTS)]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "endpoint_slack: pin $name not found"
    exit 1
  }
  puts $out "endpoint $name [slack_ps $pin max] [slack_ps $pin min]"
  incr count
}
close $handle
if {$count == 0} {
  puts "endpoint_slack: $::env(ENDPOINTS) names no end point"
  exit 1
}

# Worst paths of the design
foreach bound {max min} {
  set path [lindex [find_timing_paths -path_delay $bound -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "endpoint_slack: no $bound path"
    exit 1
  }
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $out "worst [expr {$bound eq "max" ? "setup" : "hold"}] [format %.1f [get_property $path slack]] $start $end"
}
close $out
puts "endpoint_slack: $count end points written to $::env(REPORT)"
