# Clock trees and timing repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]

# A layout with spare cells starts from their stage (CTS_START)
set start_stage 8_place
if {[info exists ::env(CTS_START)]} {
  set start_stage $::env(CTS_START)
}
load_stage $start_stage {slow fast}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires are priced as M5, where the trunks are routed. The platform's
# figure for all clock wires is over twice the resistance of M5, which builds
# a deeper tree than the one that gets routed.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Cells that the tree and repair add join the lane region of their loads, so
# that a lane's clock and hold buffers are legalized beside its registers.
proc join_load_group {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal]} {
          set group [[$load getInst] getGroup]
          lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
      [$block findGroup [lindex $groups 0]] addInst $inst
    }
  }
}

# Port buffers
# Every switching input must meet a buffer or inverter first. Placement left
# some straight on logic or on a synchronizer, so each of those gets a buffer
# beside its pin here. The buffers are kept out of reach of timing repair,
# which would otherwise take them out again.
set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set direct 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set name [string map {[ _ ] _} [$bterm getName]]
    lassign [$bterm getFirstPinLocation] found x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    set_dont_touch $buffer
    puts "cts: buffer on input [$bterm getName]"
  }
}

# Macro clock pins
# The tree builder puts every macro of a clock on a macro tree of its own,
# whose arrival differs from the registers' by up to 150 ps. We take the
# macros' clock pins off their nets here and join them to the register tree
# once it stands, so that each macro is clocked with the registers that feed
# and read it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal] || [llength [$net getBTerms]] == 0} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {$port in $clock_ports} {
      lappend macro_clocks [list $pin $port]
      $pin disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# Tree
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)

# Macros onto the register tree
# A leaf is a tree net that drives ungated registers. Each macro gets a buffer
# of its own beside its clock pins, driven from the net above the leaf buffer
# nearest to it, so it sees the levels of the registers without loading their
# leaf. Its pins are large, and on a shared leaf they slowed that leaf by
# 30 ps and came 80 ps after its registers.
set leaves [dict create]
foreach inst [registers] {
  set net [[$inst findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    set leaf_buffer [$driver getInst]
    if {[$driver isOutputSignal] && ![string match ICG* [[$leaf_buffer getMaster] getName]]} {
      dict set leaves [$net getName] [list [clock_root [$inst findITerm CLK]] $leaf_buffer {*}[$leaf_buffer getLocation]]
    }
  }
}
foreach entry $macro_clocks {
  lassign $entry pin port
  lassign [$pin getAvgXY] found x y
  set macro [[$pin getInst] getName]
  if {![info exists macro_net($macro,$port)]} {
    set best ""
    set best_distance 1e30
    foreach leaf [dict values $leaves] {
      lassign $leaf root leaf_buffer leaf_x leaf_y
      if {$root ne $port} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no register leaf of $port for $macro"
    }
    set parent ""
    foreach input [$best getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }
    set index [array size macro_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] clkbuf_macro_${index}_$port]
    set net [odb::dbNet_create $block clknet_macro_${index}_$port]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set macro_net($macro,$port) $net
    puts "cts: $macro on [$buffer getName], from the net of [$best getName]"
  }
  $pin connect $macro_net($macro,$port)
}
join_load_group $block

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair
hold_port_trees {scan_en core_rst_n} 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_port_trees {scan_en core_rst_n} 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Some hold buffers end up on long wires, so slew and load are repaired after
# them and hold is checked once more.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_load_group $block
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout}
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_cts
