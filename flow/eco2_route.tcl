# Routing of the touched nets in a scratch session, every other net held in place
source [file join [file dirname [info script]] settings.tcl]

# The session reads the DEF on the LEFs alone. A session on the routed
# database is known to crash once its nets are held.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def [file join $::env(RESULTS_DIR) 13_patched.def]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set record [open [file join $::env(RESULTS_DIR) 14_route_record.txt] w]

set touched {}
set removed_level 0
set nets_file [open [file join $::env(RESULTS_DIR) 13_patched_nets.txt]]
foreach line [split [read $nets_file] "\n"] {
  if {$line ne ""} {
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} {
      error "eco2: touched net [lindex $line 0] is not in the patched DEF"
    }
    lappend touched $net
    set is_touched([$net getName]) 1
    if {[lindex $line 3] ne "-"} {
      set removed_level [expr {max($removed_level, [[$tech findLayer [lindex $line 3]] getRoutingLevel])}]
    }
  }
}
close $nets_file

# Held nets
# Every other signal and clock net becomes special, its wires and vias turned
# into special wiring. The global router sees them as blockages and the
# detailed router as fixed shapes, and neither routes a special net, so their
# wiring cannot move. A net without wires is held too, so that it stays open.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists is_touched([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts $record "held nets: $held with $held_shapes shapes, touched nets: [llength $touched]"

# Route, lowest top layer first
# Each try starts from the touched nets without wires. The first top layer
# that routes with no violation and no antenna fault is kept.
set bottom $::env(MIN_ROUTING_LAYER)
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set last_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set routed_top ""
for {set level [expr {$bottom_level + 1}]} {$level <= $last_level} {incr level} {
  set top [[$tech findRoutingLayer $level] getName]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set_routing_layers -signal $bottom-$top -clock $bottom-$top
  set_global_routing_layer_adjustment $bottom-$top $::env(ROUTING_LAYER_ADJUSTMENT)
  if {[catch {global_route -allow_congestion \
                -congestion_report_file [file join $::env(RESULTS_DIR) 14_route_congestion_$top.rpt]} message]} {
    puts $record "top layer $top: global route failed: $message"
    continue
  }

  set violations_report [file join $::env(RESULTS_DIR) 14_route_drc_$top.rpt]
  if {[catch {detailed_route -output_drc $violations_report -bottom_routing_layer $bottom \
                -top_routing_layer $top -verbose 1} message]} {
    puts $record "top layer $top: detailed route failed: $message"
    continue
  }
  set report [open $violations_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  set antenna_violations [check_antennas -report_file [file join $::env(RESULTS_DIR) 14_route_antenna_$top.rpt]]

  set open_nets 0
  foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  puts $record "top layer $top: $violations router violations, $antenna_violations antenna violations, $open_nets nets without wires"
  if {$violations == 0 && $antenna_violations == 0 && $open_nets == 0} {
    set routed_top $top
    break
  }
}
if {$routed_top eq ""} {
  close $record
  error "eco2: the touched nets route clean on no top layer up to $::env(MAX_ROUTING_LAYER)"
}
puts $record "top routing layer: $routed_top"

# Highest layer drawn anew or cleared; every layer above it keeps its masks
set drawn_level 0
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set drawn_level [expr {max($drawn_level, [$layer getRoutingLevel])}]
  }
}
set changed_level [expr {max($drawn_level, $removed_level)}]
puts $record "highest changed layer: [[$tech findRoutingLayer $changed_level] getName]\
  (new wiring up to [[$tech findRoutingLayer $drawn_level] getName], removed wiring up to\
  [expr {$removed_level ? [[$tech findRoutingLayer $removed_level] getName] : "none"}])"
close $record

write_def [file join $::env(RESULTS_DIR) 14_route.def]
