# Clock latency and Gray pointer bus timing of one mode at one corner
# Environment: DEF, MODE (func or shift), CORNER (slow or fast), REPORT_DIR,
# SPEF; PARASITICS=placement in place of SPEF before routing; PLATFORM_DIR
# and NUM_CORES optional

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
if {$mode eq "func" && [info exists ::env(FUNC_SDC)]} {
  set sdc_file $::env(FUNC_SDC)
}
foreach file [list $def_file $sdc_file] {
  if {![file exists $file]} {
    puts "timing_targets: $file not found"
    exit 1
  }
}

# Wires are extracted unless the layout is unrouted and estimation is asked for.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
switch $parasitics {
  extracted {
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
      puts "timing_targets: SPEF is not set, and the layout's wires must come from extraction"
      exit 1
    }
    if {![file exists $::env(SPEF)]} {
      puts "timing_targets: $::env(SPEF) not found"
      exit 1
    }
  }
  placement {}
  default {
    puts "timing_targets: PARASITICS is extracted or placement, not $parasitics"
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
# The kit has one set of extraction rules, so one SPEF serves both corners.
if {$parasitics eq "extracted"} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed > 0} {
    puts "timing_targets: $def_file has $routed routed nets, so its wires must come from its SPEF"
    exit 1
  }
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

# Registers at the ports
# The timer traces each interface from its ports: forward from the inputs
# to the data pins that capture them, back from the outputs to the clock
# pins that launch them. Buffers and logic on the way are crossed, and the
# memories are left to their own group.
proc port_registers {group ports direction} {
  global interface macros
  if {[llength $ports] == 0} {
    puts "timing_targets: no ports for $group"
    exit 1
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set count 0
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set name [get_full_name $clock_pin]
      if {![info exists interface($name)] || $group ni $interface($name)} {
        lappend interface($name) $group
        incr count
      }
    }
  }
  if {$count == 0} {
    puts "timing_targets: no registers found for $group"
    exit 1
  }
  return $count
}

foreach lane {0 1 2 3} {
  port_registers lane_in [get_ports -quiet lane${lane}_*] input
}
foreach interface_name {cmd res} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${interface_name}_*]
    port_registers ${interface_name}_[string range $direction 0 end-3] $ports $direction
  }
}
set interface_groups {lane_in cmd_in cmd_out res_in res_out}

# Memory clock pins, by the clock that reaches each one
set macro_cells {}
foreach macro $macros {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      lappend macro_pins(unclocked) $pin
    }
    foreach clock $clocks {
      lappend macro_pins([get_name $clock]) $pin
    }
  }
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

file mkdir $::env(REPORT_DIR)
set header "mode $mode, corner $corner, layout $def_file, parasitics $parasitics"

# Clock latency
# Latency is the late arrival of the rising clock edge at a register or
# macro clock pin, counted from the clock pin of the block. Skew is the
# spread of those arrivals within one group. A sink that the rising edge
# does not reach is counted as unclocked.
set report [open [file join $::env(REPORT_DIR) clock_latency_${mode}_$corner.rpt] w]
puts $report "# clock latency, $header"
puts $report "# times in ps"
puts $report [format "%-10s %-9s %6s %9s %8s %8s %8s %8s" clock group sinks unclocked min mean max skew]
set groups [list registers ungated gated {*}$interface_groups macro all]
set clock_names [lmap clock [get_clocks *] {get_name $clock}]
if {[info exists macro_pins(unclocked)]} {
  lappend clock_names unclocked
}
foreach clock_name $clock_names {
  foreach group $groups {
    set arrivals($group) {}
    set unclocked($group) 0
  }
  set sinks {}
  if {$clock_name ne "unclocked"} {
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
        lappend sinks $pin
      }
    }
  }
  if {[info exists macro_pins($clock_name)]} {
    lappend sinks {*}$macro_pins($clock_name)
  }
  foreach pin $sinks {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macros} {
      set pin_groups {macro all}
    } else {
      set pin_groups [list registers [gate_above $pin] all]
      set name [get_full_name $pin]
      if {[info exists interface($name)]} {
        lappend pin_groups {*}$interface($name)
      }
    }
    set arrival [expr {$clock_name eq "unclocked" ? "" : [arrival $pin max rise]}]
    foreach group $pin_groups {
      if {$arrival eq ""} {
        incr unclocked($group)
      } else {
        lappend arrivals($group) $arrival
      }
    }
  }
  foreach group $groups {
    set values $arrivals($group)
    set count [expr {[llength $values] + $unclocked($group)}]
    if {$count == 0} {
      continue
    }
    if {[llength $values] == 0} {
      puts $report [format "%-10s %-9s %6d %9d %8s %8s %8s %8s" $clock_name $group $count $unclocked($group) - - - -]
      continue
    }
    puts $report [format "%-10s %-9s %6d %9d %8.1f %8.1f %8.1f %8.1f" $clock_name $group \
      $count $unclocked($group) {*}[statistics $values]]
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
