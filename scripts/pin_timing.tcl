# Setup arrival, slack and required time of named input pins, in one mode at
# one corner
# Environment: DEF, SPEF, MODE (func or shift), CORNER (slow or fast),
# PINS (one pin a line), REPORT; PLATFORM_DIR and NUM_CORES optional

foreach name {DEF SPEF MODE CORNER PINS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_timing: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file constraints/$mode.sdc
foreach file [list $::env(DEF) $::env(SPEF) $::env(PINS) $sdc_file] {
  if {![file exists $file]} {
    puts "pin_timing: $file not found"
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
    puts "pin_timing: unknown corner $corner"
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
    puts "pin_timing: no $bound slack at [get_full_name $pin]"
    exit 1
  }
  return [format %.1f $value]
}

report_worst_slack -max

set out [open $::env(REPORT) w]
puts $out "# mode $mode, corner $corner, [file tail $::env(DEF)] with [file tail $::env(SPEF)]"
puts $out "# pin, net, latest arrival (ps), setup slack (ps), required time (ps)"
set count 0
set handle [open $::env(PINS)]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "pin_timing: pin $name not found"
    exit 1
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9 || abs($arrival) > 1e9} {
    puts "pin_timing: no setup timing at $name"
    exit 1
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $out [format "%s %s %.1f %.1f %.1f" $name $net $arrival $slack [expr {$arrival + $slack}]]
  incr count
}
close $handle
close $out
if {$count == 0} {
  puts "pin_timing: $::env(PINS) names no pin"
  exit 1
}
puts "pin_timing: $count pins written to $::env(REPORT)"
