# ECO on the routed 1.0 database: functional patch, spare cells, incremental route
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open [file join $::env(RESULTS_DIR) 12_eco_record.txt] w]

# 1.0 cells and where they stand
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_removed
  }
}
remove_fillers
set start_names {}
foreach inst [$block getInsts] {
  lappend start_names [$inst getName]
}
puts $record "fill cells removed: $fill_removed"
puts $record "start cells: [llength $start_names]"

global_route -start_incremental

# Patch
# The generated file calls these procedures. Every net that gains or loses a
# pin is rerouted.
set new_cells {}
set touched_nets {}
set endpoint_nets {}

proc eco_lookup {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new - net {
      set net [$block findNet [lindex $args 0]]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: instance $inst_name not found"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_open_[llength $::new_cells]_$pin_name"]
        $iterm connect $net
      }
    }
    default {
      error "eco: unknown reference $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $kind $args not found"
  }
  return $net
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::touched_nets $name
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: cell $master_name not found"
  }
  lappend ::new_cells [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_pin {inst_name pin_name kind args} {
  set net [eco_lookup $kind {*}$args]
  [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] connect $net
  lappend ::touched_nets [$net getName]
}

proc eco_endpoint {inst_name pin_name kind args} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set old_net [$iterm getNet]
  set net [eco_lookup $kind {*}$args]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets [$old_net getName] [$net getName]
  lappend ::endpoint_nets [$old_net getName]
}

source $::env(ECO_PATCH)
puts $record "cells added by the patch: [llength $new_cells]"

# Sweep
# Gates left driving nothing go, and then the gates behind them. Registers,
# macros, the clock tree and cells under dont_touch stay.
set removed {}
set pending $endpoint_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TAP|fake)} $master] || [$driver isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set used 1
        }
      }
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    lappend touched_nets $input
    lappend pending $input
  }
}
puts $record "cells removed by the sweep: [llength $removed]"
set start_cells {}
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend start_cells $inst
  }
}
foreach cell $removed {
  puts $record "  removed [lindex $cell 0] [lindex $cell 1]"
}

# Placement of the new cells
# Each starts among the registers that the patch feeds, and then moves to the
# median of the cells that it connects to, over a few passes, so that chains of
# new cells settle between their ends. A median, unlike a mean, is not drawn
# across the die by one far leaf.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

array set position {}
foreach inst $start_cells {
  if {[$inst isPlaced]} {
    set position([$inst getName]) [inst_center $inst]
  }
}
set start_x {}
set start_y {}
foreach line [split [read [open $::env(ECO_PATCH)]] "\n"] {
  if {[regexp {^eco_endpoint \{([^\}]*)\}} $line -> name]} {
    lassign [inst_center [$block findInst $name]] x y
    lappend start_x $x
    lappend start_y $y
  }
}
foreach inst $new_cells {
  set position([$inst getName]) [list [median $start_x] [median $start_y]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [info exists position([$other_inst getName])]} {
          lassign $position([$other_inst getName]) x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set position([$inst getName]) [list [median $xs] [median $ys]]
    }
  }
}
foreach inst $new_cells {
  lassign $position([$inst getName]) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Spare cells
# Groups of likely fixes on a grid of 7 x 5 over the core, each group with its
# own tie-low cell. A grid point over a macro moves to the nearest point
# outside it and its halo. The gates stay out of repair (dont_touch) and out of the scan
# chains, and their outputs stay open.
set spare_mix {
  inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
}
set spare_columns 7
set spare_rows 5
set macro_boxes {}
foreach inst $start_cells {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(2.5 * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_point {x y boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set radius 0} {$radius <= 120} {incr radius} {
    foreach angle {0 90 180 270 45 135 225 315} {
      set px [expr {round($x + $radius * 0.5 * $dbu * cos($angle * acos(-1) / 180))}]
      set py [expr {round($y + $radius * 0.5 * $dbu * sin($angle * acos(-1) / 180))}]
      if {$px <= [$core xMin] || $px >= [$core xMax] || $py <= [$core yMin] || $py >= [$core yMax]} {
        continue
      }
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $px $py]
      }
    }
  }
  error "eco: no free point within 60 um of [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

set spare_cells {}
set spare_groups {}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group [format "spare_g%d%d" $row $column]
    set x [expr {round([$core xMin] + ($column + 0.5) * $width / $spare_columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $height / $spare_rows)}]
    lassign [free_point $x $y $macro_boxes] x y
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master_name} $spare_mix {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend spare_cells $inst
    }
    $tie_net setDoNotTouch 1
    lappend touched_nets [$tie_net getName]
    lappend spare_groups [list $group $members]
  }
}
puts $record "spare groups: [llength $spare_groups], spare cells: [llength $spare_cells] (ties included)"

# Lane tie cells
# The 1.0 clock-tree stage added tie cells for the elastic buffers' inputs
# outside the lane regions and their groups. They join their lane's group, and
# legalization moves them inside the region.
set strays {}
foreach inst $start_cells {
  if {[regexp {^u_lane\[?([0-3])\]?[._]} [$inst getName] -> lane] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    [$block findGroup lane$lane] addInst $inst
    lappend strays $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
puts $record "lane cells outside their region, moved in: [llength $strays]"

# Legalization
# The 1.0 cells are locked, so only the new ones and the lane tie cells move.
foreach inst $start_cells {
  set status($inst) [$inst getPlacementStatus]
  if {[$inst isPlaced] && $status($inst) ni {FIRM LOCKED COVER} && [lsearch -exact $strays $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus $status($inst)
}
check_placement -verbose

set moved 0
foreach inst $new_cells {
  lassign $position([$inst getName]) x y
  lassign [inst_center $inst] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  if {$distance > $moved} {
    set moved $distance
  }
}
puts $record [format "largest move of a patch cell in legalization: %.1f um" $moved]
foreach inst $strays {
  set box [$inst getBBox]
  puts $record [format "  moved %s %s to (%.3f, %.3f) in group %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [[$inst getGroup] getName]]
}

# Spare reach: the farthest point of the core, outside the macros, from the
# nearest group's centre
set centres {}
foreach group $spare_groups {
  set sum_x 0
  set sum_y 0
  foreach inst [lindex $group 1] {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [lindex $group 1]]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set reach 0
set step [expr {2 * $dbu}]
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    set inside 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
    }
  }
}
set reach_um [expr {$reach / double($dbu)}]
puts $record [format "spare reach: every core point outside the macros lies within %.1f um of a group's centre" $reach_um]
if {$reach_um > $::env(SPARE_REACH)} {
  error "eco: a core point lies [format %.1f $reach_um] um from the nearest spare group, over $::env(SPARE_REACH) um"
}

global_connect

# Incremental route
# Global routing takes the nets that the edits touched. Their old wires go,
# so that the detailed router draws them anew around the others.
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend rerouted [[$iterm getNet] getName]
    }
  }
}
set rerouted [lsort -unique $rerouted]
puts $record "nets with pins added or removed, rerouted: [llength $rerouted]"

global_route -end_incremental -congestion_report_file [file join $::env(RESULTS_DIR) 12_eco_congestion.rpt]

set violations_report [file join $::env(RESULTS_DIR) 12_eco_drc.rpt]
detailed_route \
  -output_drc $violations_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set antenna_violations [check_antennas -report_file [file join $::env(RESULTS_DIR) 12_eco_antenna.rpt]]

# Spare list
set spares [open [file join $::env(RESULTS_DIR) spares.txt] w]
puts $spares "# group instance cell x_um y_um (lower left), inputs tied low, outputs open"
foreach group $spare_groups {
  foreach inst [lindex $group 1] {
    set box [$inst getBBox]
    puts $spares [format "%s %s %s %.3f %.3f" [lindex $group 0] [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $spares

set nets_file [open [file join $::env(RESULTS_DIR) 12_eco_rerouted.txt] w]
puts $nets_file [join $rerouted "\n"]
close $nets_file
close $record
save_stage 12_eco

set report [open $violations_report]
set route_violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$route_violations > 0 || $antenna_violations > 0} {
  error "eco: $route_violations router violations and $antenna_violations antenna violations left (see $violations_report)"
}
