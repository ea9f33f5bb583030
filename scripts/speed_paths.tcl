# Failing setup end points of a layout at one corner, each with its worst
# path: start, end, slack, the cells on it, and the share of its delay in wire
# Environment: DEF, SPEF, SDC, CORNER (slow or fast), REPORT; PLATFORM_DIR,
# NUM_CORES and SLACK_BELOW (ps, default 0) optional. SPEF=placement times a
# placed layout with ideal clocks and wires estimated from the placement.

foreach name {DEF SPEF SDC CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "speed_paths: $name is not set"
    exit 1
  }
}
set placed [expr {$::env(SPEF) eq "placement"}]
foreach file [concat [list $::env(DEF) $::env(SDC)] [expr {$placed ? {} : [list $::env(SPEF)]}]] {
  if {![file exists $file]} {
    puts "speed_paths: $file not found"
    exit 1
  }
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set below [expr {[info exists ::env(SLACK_BELOW)] ? $::env(SLACK_BELOW) : 0}]

switch $::env(CORNER) {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "speed_paths: unknown corner $::env(CORNER)"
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
set ::clock_tree_built [expr {!$placed}]
# The scan enable stays free, with a false path from it, as in the flow. Held
# at 0 by case analysis, the timer here took the cells' conditional arcs and
# read paths up to 66 ps later than sign-off did.
set ::scan_en_free 1
read_sdc $::env(SDC)
if {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

report_worst_slack -max
report_tns

# One line an end point: slack, start, end, start clock, end clock, cells,
# data delay, wire delay (ps), then the cells' masters along the path
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$below}] -sort_by_slack]
set out [open $::env(REPORT) w]
puts $out "# setup end points below $below ps, corner $::env(CORNER), [file tail $::env(DEF)] with [file tail $::env(SPEF)] and [file tail $::env(SDC)]"
puts $out "# slack start end start_clock end_clock cells data_ps wire_ps masters"
foreach path $paths {
  set points [get_property $path points]
  set cells 0
  set wire 0.0
  set masters {}
  set previous ""
  set first ""
  set last ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} { set first $arrival }
    set last $arrival
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      set pin_name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        # Net from the previous output to this input
        set wire [expr {$wire + $step}]
      } else {
        incr cells
        set inst [get_property $pin instance]
        if {$inst ne ""} {
          lappend masters [get_property $inst ref_name]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  puts $out [format "%.1f %s %s %s %s %d %.1f %.1f %s" [get_property $path slack] $start $end \
    $start_clock $end_clock $cells [expr {$last - $first}] $wire [join $masters ,]]
}

# Worst path of each kind, failing or not
set gate_enables {}
set memory_outputs {}
set memory_inputs {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    lappend gate_enables {*}[get_pins -of_objects $cell -filter "direction == input"]
  } elseif {[string match fake* $master]} {
    lappend memory_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    lappend memory_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
set clock_ports [get_ports {core_clk lane_clk*}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
set kinds [list \
  clock_gate_enable [list -to $gate_enables] \
  memory_output [list -from $memory_outputs] \
  memory_input [list -to $memory_inputs] \
  port_input [list -from $data_inputs] \
  port_output [list -to [all_outputs]] \
  crossing_lane_to_core [list -from [get_clocks lane_clk*] -to [get_clocks core_clk]] \
  crossing_core_to_lane [list -from [get_clocks core_clk] -to [get_clocks lane_clk*]]]
foreach {kind selection} $kinds {
  set worst [lindex [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "speed_paths: no path of kind $kind"
    exit 1
  }
  puts $out [format "kind %s %.1f %s %s" $kind [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $out
puts "speed_paths: [llength $paths] end points written to $::env(REPORT)"
