# Spare cells on the placed database: the 1.1 grid of groups and extra groups beside the host
source [file join [file dirname [info script]] settings.tcl]

load_stage 8_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set record [open [file join $::env(RESULTS_DIR) 8_spares_record.txt] w]
set start_cells [$block getInsts]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Macros and their halo, where no group may stand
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
  error "spares: no free point within 60 um of [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# Spare groups
# The mix and the tie-low cell of each group are those of release 1.1. The
# gates stay out of repair (dont_touch) and out of the scan chains, and
# their outputs stay open.
set spare_mix {
  inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set spare_cells {}
set spare_groups {}

proc add_group {group x y} {
  global block db spare_mix tie_master spare_cells spare_groups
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
  lappend spare_groups [list $group $members $x $y]
}

# Grid of 7 x 5 over the core
# A grid point over a macro moves to the nearest point outside it and its halo.
set spare_columns 7
set spare_rows 5
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $width / $spare_columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $height / $spare_rows)}]
    add_group [format "spare_g%d%d" $row $column] {*}[free_point $x $y $macro_boxes]
  }
}
set grid_groups [llength $spare_groups]

# Host groups
# They stand at the median of the host's counter and parser registers, where
# the 1.2 change was made.
set host_x {}
set host_y {}
foreach inst [registers] {
  foreach pattern $::env(SPARE_HOST_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      lassign [inst_center $inst] x y
      lappend host_x $x
      lappend host_y $y
      break
    }
  }
}
if {[llength $host_x] == 0} {
  error "spares: no register matches $::env(SPARE_HOST_REGISTERS)"
}
set host_point [list [median $host_x] [median $host_y]]
puts $record [format "host registers: %d, median at (%.3f, %.3f)" [llength $host_x] \
  [expr {[lindex $host_point 0] / double($dbu)}] [expr {[lindex $host_point 1] / double($dbu)}]]
lassign [free_point {*}$host_point $macro_boxes] x y
for {set index 0} {$index < $::env(SPARE_HOST_GROUPS)} {incr index} {
  add_group spare_h$index $x $y
}
puts $record "spare groups: [llength $spare_groups] ($grid_groups on the grid, [expr {[llength $spare_groups] - $grid_groups}] at the host), spare cells: [llength $spare_cells] (ties included)"

# Legalization
# Every other cell is locked, so only the spares move, to the nearest free
# sites around their points.
foreach inst $start_cells {
  set status($inst) [$inst getPlacementStatus]
  if {[$inst isPlaced] && $status($inst) ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus $status($inst)
}
check_placement -verbose

# Largest move of a spare from its group's point
set moved 0
foreach group $spare_groups {
  lassign $group name members point_x point_y
  foreach inst $members {
    lassign [inst_center $inst] x y
    set moved [expr {max($moved, abs($x - $point_x) + abs($y - $point_y))}]
  }
}
puts $record [format "largest move of a spare cell in legalization: %.1f um" [expr {$moved / double($dbu)}]]

# The spares are held where the list puts them, so that the clock tree and
# repair legalize their own cells around them.
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# Supplies of the new cells
global_connect
set unconnected 0
foreach inst $spare_cells {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "spares: [$inst getName]/[[$pin getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}

# Group centres
set centres {}
foreach group $spare_groups {
  set sum_x 0
  set sum_y 0
  set spread 0
  set members [lindex $group 1]
  foreach inst $members {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  foreach inst $members {
    lassign [inst_center $inst] x y
    set spread [expr {max($spread, hypot($x - $centre_x, $y - $centre_y))}]
  }
  lappend centres [list $centre_x $centre_y]
  puts $record [format "  %s centre (%.3f, %.3f), farthest member %.1f um" [lindex $group 0] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$spread / double($dbu)}]]
}

# Spare reach of the grid alone, as in release 1.1: the farthest point of
# the core, outside the macros, from the nearest grid group's centre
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
    foreach centre [lrange $centres 0 [expr {$grid_groups - 1}]] {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set reach [expr {max($reach, $nearest)}]
  }
}
set reach_um [expr {$reach / double($dbu)}]
puts $record [format "spare reach: every core point outside the macros lies within %.1f um of a grid group's centre" $reach_um]

# Spare list
set spares [open [file join $::env(RESULTS_DIR) spares.txt] w]
puts $spares "# group instance cell x_um y_um (lower left), inputs tied low, outputs open; written by flow/lp_spares.tcl"
foreach group $spare_groups {
  foreach inst [lindex $group 1] {
    set box [$inst getBBox]
    puts $spares [format "%s %s %s %.3f %.3f" [lindex $group 0] [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $spares
close $record

save_stage 8_spares

if {$unconnected > 0} {
  error "spares: $unconnected supply pins of spare cells unconnected"
}
if {$reach_um > $::env(SPARE_REACH)} {
  error "spares: a core point lies [format %.1f $reach_um] um from the nearest spare group, over $::env(SPARE_REACH) um"
}
