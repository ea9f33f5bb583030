# Clock latency and Gray pointer bus timing of one mode at one corner
# Environment: DEF, MODE (func or shift), CORNER (slow or fast), REPORT_DIR;
# SPEF when the layout is routed; PLATFORM_DIR and NUM_CORES optional

foreach name {DEF MODE CORNER REPORT_DIR} {
  if {![info exists ::env($name)]} {
    puts "timing_targets: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set def_file $::env(DEF)
set sdc_file constraints/$mode.sdc
foreach file [list $def_file $sdc_file] {
  if {![file exists $file]} {
    puts "timing_targets: $file not found"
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
# The macros have a typical view only, which both corners take; the
# constraints derate it by 10%.
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "timing_targets: unknown corner $corner"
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

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# The timer's model of the ICG cell passes no rising edge while its test
# enable is held at 1, which would leave every gated flop unclocked in shift.
# The clock path is the same wire and cells in both modes, so the latency of
# shift is measured with scan_en free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics
# A layout without a SPEF beside it has its wires estimated from the placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "timing_targets: $::env(SPEF) not found"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The timer must have run once before pin arrivals can be read.
report_worst_slack -max
report_worst_slack -min

# Arrivals in ps. A clock pin is read on the rising edge alone, since its
# falling arrival also holds half a period.
proc arrival {pin bound {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${bound}_$edge]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e9} {
      return ""
    }
    lappend values $value
  }
  return [expr {$bound eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Clock gate above a clock pin
# The walk goes up through buffers and inverters of the tree. It stops at a
# clock gate (gated sink) or at anything else, the port included (ungated).
proc gate_above {pin} {
  global gate_cache
  set net [get_nets -of_objects $pin]
  set visited {}
  set result ungated
  while {$net ne ""} {
    set net_name [get_full_name $net]
    if {[info exists gate_cache($net_name)]} {
      set result $gate_cache($net_name)
      break
    }
    lappend visited $net_name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set result gated
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  foreach name $visited {
    set gate_cache($name) $result
  }
  return $result
}

file mkdir $::env(REPORT_DIR)
set header "mode $mode, corner $corner, layout $def_file, parasitics $parasitics"

# Clock latency
# Latency is the late arrival of the rising clock edge at a register or
# macro clock pin, counted from the clock pin of the block. Skew is the
# spread of those arrivals within one clock. A sink that the rising edge
# does not reach is counted as unclocked.
set report [open [file join $::env(REPORT_DIR) clock_latency_${mode}_$corner.rpt] w]
puts $report "# clock latency, $header"
puts $report "# times in ps"
puts $report [format "%-10s %-8s %6s %9s %8s %8s %8s %8s" clock group sinks unclocked min mean max skew]
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach group {ungated gated macro all} {
    set arrivals($group) {}
    set unclocked($group) 0
  }
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macros} {
      set group macro
    } else {
      set group [gate_above $pin]
    }
    set arrival [arrival $pin max rise]
    if {$arrival eq ""} {
      incr unclocked($group)
      incr unclocked(all)
      continue
    }
    lappend arrivals($group) $arrival
    lappend arrivals(all) $arrival
  }
  foreach group {ungated gated macro all} {
    set values $arrivals($group)
    set sinks [expr {[llength $values] + $unclocked($group)}]
    if {$sinks == 0} {
      continue
    }
    if {[llength $values] == 0} {
      puts $report [format "%-10s %-8s %6d %9d %8s %8s %8s %8s" $clock_name $group $sinks $unclocked($group) - - - -]
      continue
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $report [format "%-10s %-8s %6d %9d %8.1f %8.1f %8.1f %8.1f" $clock_name $group \
      $sinks $unclocked($group) $low $mean $high [expr {$high - $low}]]
  }
}
close $report

# Gray pointer buses
# Delay runs from the source flop's clock pin to the D pin of the first
# synchronizer stage, so it holds the clock-to-output time and the wire but
# no clock latency. Skew is the spread over the six bits of one bus.
set report [open [file join $::env(REPORT_DIR) gray_buses_${mode}_$corner.rpt] w]
puts $report "# Gray pointer buses, $header"
puts $report "# times in ps"
puts $report [format "%-6s %-6s %-3s %8s %8s" lane bus bit delay early]
proc bit_cells {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp {\[([0-9]+)\\?\]} [get_full_name $cell] -> bit]} {
      dict lappend cells $bit $cell
    }
  }
  return $cells
}

foreach lane {0 1 2 3} {
  foreach {bus source sync} {write wr_gray_q u_rd_sync read rd_gray_q u_wr_sync} {
    set source_cells [bit_cells u_lane$lane.$source*]
    set sync_cells [bit_cells u_lane$lane.$sync.stage1_q*]
    foreach bit {0 1 2 3 4 5} {
      set source_cell [expr {[dict exists $source_cells $bit] ? [dict get $source_cells $bit] : ""}]
      set sync_cell [expr {[dict exists $sync_cells $bit] ? [dict get $sync_cells $bit] : ""}]
      if {[llength $source_cell] != 1 || [llength $sync_cell] != 1} {
        puts "timing_targets: lane $lane $bus bit $bit: [llength $source_cell] source and [llength $sync_cell] synchronizer flops"
        puts $report [format "%-6s %-6s %-3s %8s %8s" $lane $bus $bit missing missing]
        continue
      }
      set clock_pin [get_pins -of_objects $source_cell -filter "is_clock"]
      set data_pin [get_pins -of_objects $sync_cell -filter "lib_pin_name == D"]
      set launch_late [arrival $clock_pin max rise]
      set launch_early [arrival $clock_pin min rise]
      set data_late [arrival $data_pin max]
      set data_early [arrival $data_pin min]
      if {"" in [list $launch_late $launch_early $data_late $data_early]} {
        puts "timing_targets: lane $lane $bus bit $bit has no arrival"
        puts $report [format "%-6s %-6s %-3s %8s %8s" $lane $bus $bit missing missing]
        continue
      }
      set delay [expr {$data_late - $launch_late}]
      set early [expr {$data_early - $launch_early}]
      puts $report [format "%-6s %-6s %-3s %8.1f %8.1f" $lane $bus $bit $delay $early]
    }
  }
}
close $report
puts "timing_targets: reports of $mode at $corner in $::env(REPORT_DIR)"
