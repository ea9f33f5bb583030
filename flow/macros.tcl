# Macro placement: elastic buffers, window memories and channel banks
# Environment: RESULTS_DIR, SDC_FILE, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_left core_bottom core_right core_top
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set row_height 0.27
set stripe_rows [expr {round($height / 4.0 / $row_height)}]

# Macros by master, indexed by the receive chain in their name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "macro [$inst getName] has no chain index"
    }
    dict set found $index $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
    error "$master_name: expected chains 0 to 3, found [dict keys $found]"
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Pin edge on an M5 track
# The router reaches a window pin by a via from M5. With the pin edge off the
# M5 tracks that via sits on the pin's centre, and its M4 patch touches the
# macro's own supply stripe 24 nm away, at every pin of the column. A column
# therefore moves west by whole sites until its edge lies on a track.
proc snap_to_track {x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set site [expr {round(0.054 * $dbu)}]
  set position [expr {round($x * $dbu)}]
  while {($position - $origin) % $step != 0} {
    set position [expr {$position - $site}]
  }
  return [expr {$position / double($dbu)}]
}

proc stripe_top {lane} {
  global core_top stripe_rows row_height
  return [expr {$core_top - $lane * $stripe_rows * $row_height}]
}

# Elastic buffers
# Flush with the west edge at the top of their lane's stripe, mirrored so
# that the pins face east. The lane pins use the rest of the stripe's edge.
set buffers [macros_of fakeregfile_32x46]
dict for {lane inst} $buffers {
  lassign [size_of $inst] macro_width macro_height
  set y [snap_down [expr {[stripe_top $lane] - $macro_height}] $row_height]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
}

# Channel banks
# Two upright columns centred in the bank band, pin edges facing a channel
# between them. The north pair is flush with the north edge and the south
# pair with the south edge, so every read-data group (the low end of the
# pin edge) sits at the inner end, next to the horizontal gap.
set banks [macros_of fakeram_256x64]
lassign [size_of [dict get $banks 0]] bank_width bank_height
set band_start [expr {$core_left + $::env(BANK_REGION_START) * $width}]
set band_width [expr {($::env(HOST_REGION_START) - $::env(BANK_REGION_START)) * $width}]
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]
set bank_west [snap_down [expr {$band_start + ($band_width - $pair_width) / 2.0}] 0.054]
set bank_east [expr {$bank_west + $bank_width + $::env(BANK_CHANNEL)}]
set bank_north [snap_down [expr {$core_top - $bank_height}] $row_height]
place_macro -macro_name [[dict get $banks 0] getName] -location [list $bank_west $bank_north] -orientation MY
place_macro -macro_name [[dict get $banks 1] getName] -location [list $bank_east $bank_north] -orientation R0
place_macro -macro_name [[dict get $banks 2] getName] -location [list $bank_west $core_bottom] -orientation R180
place_macro -macro_name [[dict get $banks 3] getName] -location [list $bank_east $core_bottom] -orientation MX

# Window memories
# Two staggered columns, chains 0 and 2 in the west one and 1 and 3 in the
# east one, each centred on its chain's stripe where the core allows. The
# east column stands against the west bank column, whose pinless edge faces
# it, so no rows are left between them. Pins face west.
set windows [macros_of fakeregfile_128x64]
lassign [size_of [dict get $windows 0]] window_width window_height
set column(1) [snap_to_track [snap_down [expr {$bank_west - $window_width}] 0.054]]
set column(0) [snap_to_track [snap_down [expr {$column(1) - $::env(WINDOW_CHANNEL) - $window_width}] 0.054]]
dict for {chain inst} $windows {
  set centre [expr {[stripe_top $chain] - $stripe_rows * $row_height / 2.0}]
  set y [expr {$centre - $window_height / 2.0}]
  set y [expr {max($core_bottom, min($y, $core_top - $window_height))}]
  set y [expr {$y == $core_bottom ? $y : [snap_down $y $row_height]}]
  place_macro -macro_name [$inst getName] -location [list $column([expr {$chain % 2}]) $y] -orientation R0
}
if {$column(0) < $core_left + $::env(LANE_REGION_END) * $width} {
  error "window columns reach into the lane band"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Rows around the macros
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

save_stage 2_macros
