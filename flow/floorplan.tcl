# Outline, rows, tracks and lane regions
# Environment: SYNTH_NETLIST, SDC_FILE, RESULTS_DIR, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Area to size the core on: registers count as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    lassign [scan_twin $name] twin inverter
    set master [$db findMaster $twin]
    if {$inverter ne ""} {
      set inverter_master [$db findMaster $inverter]
      set cell_area [expr {$cell_area + [$inverter_master getWidth] * [$inverter_master getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core at the target utilization and aspect, snapped to sites and rows
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($core_area / $width / $row_height) * $row_height}]

# The outline is frozen with the RTL. The sizes computed above must still
# land on it, so a netlist that drifts from the frozen area shows here.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  if {abs($width - $::env(CORE_WIDTH)) > 2.0 || abs($height - $::env(CORE_HEIGHT)) > 2.0} {
    puts [format "floorplan: note: the netlist asks for %.2f x %.2f um, the frozen core is %s x %s um" \
      $width $height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
  }
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}
set margin $::env(CORE_MARGIN)

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Lane regions
# Each lane keeps its write side, pointers and synchronizers in its own
# stripe of the west band. Lane-clock registers that sit in the top level
# (the write-side reset synchronizers) go with their lane.
set lane_end [expr {$margin + round($::env(LANE_REGION_END) * $width / $site_width) * $site_width}]
set stripe_rows [expr {round($height / 4.0 / $row_height)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$margin + $height - $lane * $stripe_rows * $row_height}]
  set bottom [expr {$lane == 3 ? $margin : $top - $stripe_rows * $row_height}]
  set region [odb::dbRegion_create $block lane$lane]
  odb::dbBox_create $region [expr {round($margin * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($lane_end * $dbu)}] [expr {round($top * $dbu)}]
  set group($lane) [odb::dbGroup_create $region lane$lane]
}

set members {0 0 0 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set lane ""
  if {[regexp {(?:^|\.)u_lane\[?([0-3])\]?[._]} [$inst getName] -> index]} {
    set lane $index
  } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    regexp {^lane_clk([0-3])$} [clock_root [$inst findITerm CLK]] -> lane
  }
  if {$lane ne ""} {
    $group($lane) addInst $inst
    lset members $lane [expr {[lindex $members $lane] + 1}]
  }
}
puts "floorplan: lane region members $members"
if {[lsearch $members 0] >= 0} {
  error "a lane region has no cells"
}

save_stage 1_floorplan
