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
# The patched DEF, with the kept old wiring where the stage reuses it
set route_def [expr {[info exists ::env(ECO2_ROUTE_DEF)] ? $::env(ECO2_ROUTE_DEF) : "13_patched.def"}]
set route_nets [expr {[info exists ::env(ECO2_ROUTE_NETS)] ? $::env(ECO2_ROUTE_NETS) : "13_patched_nets.txt"}]
read_def [file join $::env(RESULTS_DIR) $route_def]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set record [open [file join $::env(RESULTS_DIR) 14_route_record.txt] w]

set touched {}
set removed_level 0
set nets_file [open [file join $::env(RESULTS_DIR) $route_nets]]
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

# Kept old wiring
# Each line of the reuse file names a touched net that keeps old wiring, the
# net that the wiring came from, an anchor pin and the pins that the wiring
# already reaches. The wiring is held as a special net of its own, and the
# touched net keeps only its new pins and the anchor, so that the router
# joins the new pins to the kept wiring at the anchor and draws nothing twice.
# The kept via on the anchor is left out of this session, since it would shut
# the pin to the router; the splice puts it back.
# The kept wiring's first-layer vias on those pins then touch pins of other
# nets in this session; the violations that the router reports there (short
# and minimum area on M1, at the via) are this session's own and are counted
# apart.
set held_vias {}
if {[info exists ::env(ECO2_REUSE)] && $::env(ECO2_REUSE) ne ""} {
  set reuse_file [open [file join $::env(RESULTS_DIR) $::env(ECO2_REUSE)]]
  foreach line [split [read $reuse_file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "eco2: unparsed reuse line: $line"
    }
    lassign $line name from anchor covered
    set net [$block findNet $name]
    if {$net eq "NULL" || ![info exists is_touched($name)]} {
      error "eco2: reused net $name is not a touched net"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $record "reused: $name from $from, no wiring kept"
      continue
    }
    # First-layer shapes of the anchor pin
    set anchor_boxes {}
    if {$anchor ne "-"} {
      set slash [string last "/" $anchor]
      set inst [$block findInst [string range $anchor 0 [expr {$slash - 1}]]]
      set transform [$inst getTransform]
      foreach mpin [[[$inst findITerm [string range $anchor [expr {$slash + 1}] end]] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getRoutingLevel] == 1} {
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend anchor_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
    set hold [odb::dbNet_create $block "eco2_hold_$name"]
    set special_wire [odb::dbSWire_create $hold ROUTED]
    set kept 0
    set on_anchor 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        if {[[$via getBottomLayer] getRoutingLevel] == 1} {
          set skip 0
          foreach rect $anchor_boxes {
            lassign $rect x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              set skip 1
            }
          }
          if {$skip} {
            incr on_anchor
            continue
          }
          lappend held_vias [list [$hold getName] $x $y]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr kept
    }
    odb::dbWire_destroy $wire
    $hold setSpecial
    if {$anchor ne "-" && $on_anchor == 0} {
      error "eco2: the kept wiring of $name has no via on its anchor $anchor"
    }
    set covered_pins [expr {$covered eq "-" ? {} : [split $covered ","]}]
    set dropped 0
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $covered_pins $pin] >= 0 && $pin ne $anchor} {
        $iterm disconnect
        incr dropped
      }
    }
    puts $record "reused: $name from $from, $kept shapes held as [$hold getName], anchor $anchor\
      ($on_anchor via left out), $dropped covered pins set aside, [llength [$net getITerms]] pins to route"
  }
  close $reuse_file
}

# Violations of a try, without those at the kept wiring's first-layer vias
proc own_violations {report_file held_vias} {
  set report [open $report_file]
  set text [read $report]
  close $report
  set units [[ord::get_db_block] getDefUnits]
  set own 0
  set artifacts 0
  foreach item [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    set artifact 0
    if {[regexp {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
           $item -> sources x1 y1 x2 y2 layer] && $layer eq "M1"} {
      set cx [expr {round(($x1 + $x2) / 2.0 * $units)}]
      set cy [expr {round(($y1 + $y2) / 2.0 * $units)}]
      foreach held $held_vias {
        lassign $held hold x y
        if {[string first "net:$hold" $sources] >= 0 && abs($cx - $x) <= 1 && abs($cy - $y) <= 1} {
          set artifact 1
          break
        }
      }
    }
    if {$artifact} {
      incr artifacts
    } else {
      incr own
    }
  }
  return [list $own $artifacts]
}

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
  lassign [own_violations $violations_report $held_vias] violations artifacts
  set antenna_violations [check_antennas -report_file [file join $::env(RESULTS_DIR) 14_route_antenna_$top.rpt]]

  set open_nets 0
  foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  puts $record "top layer $top: $violations router violations, $antenna_violations antenna violations, $open_nets nets without wires\
    ([expr {$artifacts ? "$artifacts more at the kept wiring's vias on set-aside pins" : "none at kept wiring"}])"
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
