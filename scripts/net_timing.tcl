# Arrival (rise, fall) and setup slack of every driven net, in ps, in one
# mode at one corner
# Environment: DEF, SPEF, MODE, CORNER (slow or fast), REPORT; PLATFORM_DIR
# and NUM_CORES optional

foreach name {DEF SPEF MODE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "net_timing: $name is not set"
    exit 1
  }
}
set sdc_file constraints/$::env(MODE).sdc
foreach file [list $::env(DEF) $::env(SPEF) $sdc_file] {
  if {![file exists $file]} {
    puts "net_timing: $file not found"
    exit 1
  }
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

switch $::env(CORNER) {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "net_timing: unknown corner $::env(CORNER)"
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
report_worst_slack -max

# Nets without a single driving pin (ports, supplies, open nets) are left out
set out [open $::env(REPORT) w]
set count 0
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set values {}
  foreach property {arrival_max_rise arrival_max_fall slack_max} {
    set value [get_property $driver $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      set value 1e6
    }
    lappend values $value
  }
  puts $out "[get_full_name $net] [join $values]"
  incr count
}
close $out
if {$count == 0} {
  puts "net_timing: no net written"
  exit 1
}
puts "net_timing: $count nets written to $::env(REPORT)"
