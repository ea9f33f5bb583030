# Taps and power grid: M1 and M2 rails, M8 and M9 straps, via stacks on M3 to M7
# Environment: RESULTS_DIR, SDC_FILE, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_left core_bottom core_right core_top

# Taps
# Rows beside macros were cut in the macro stage with the same halo. Every
# macro sits flush with a core edge or another macro or leaves at least
# 16 um of row, so no row piece is too short for a tap.
set tap TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M9 strap plan
# Straps of both nets alternate closely over every column of macros, since
# the macros' supply pins are M4 stripes that only an M9 strap crossing them
# can reach without power on M3 to M7. Abutting columns share one pattern.
# Elsewhere the straps of each net stand PDN_M9_PITCH apart, and every piece
# of row between macros gets a strap of each net of its own.
proc clear_of {straps x width} {
  foreach strap $straps {
    if {abs([lindex $strap 0] - $x) < [lindex $strap 2] / 2.0 + $width / 2.0 + 1.0} {
      return 0
    }
  }
  return 1
}

set width $::env(PDN_MACRO_M9_WIDTH)
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
  lassign $column left right
  if {[llength $merged] > 0 && $left <= [lindex $merged end 1] + 1.0} {
    lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
  } else {
    lappend merged $column
  }
}
set straps {}
foreach column $merged {
  lassign $column left right
  set nets {VDD VSS}
  set count 0
  for {set x [expr {$left + 0.3 + $width / 2.0}]} {$x + $width / 2.0 <= $right - 0.3} {set x [expr {$x + $::env(PDN_MACRO_M9_PITCH)}]} {
    lappend straps [list $x [lindex $nets [expr {$count % 2}]] $width]
    incr count
  }
}

set width $::env(PDN_M9_WIDTH)
set step [expr {$::env(PDN_M9_PITCH) / 2.0}]
set nets {VSS VDD}
for {set index 0} {$core_left + ($index + 0.5) * $step + $width < $core_right} {incr index} {
  set x [expr {$core_left + ($index + 0.5) * $step}]
  if {[clear_of $straps $x $width]} {
    lappend straps [list $x [lindex $nets [expr {$index % 2}]] $width]
  }
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
foreach segment [lsort -unique $segments] {
  lassign $segment left right
  foreach net {VDD VSS} {
    set covered 0
    foreach strap $straps {
      lassign $strap x strap_net strap_width
      if {$strap_net eq $net && $x - $strap_width / 2.0 >= $left && $x + $strap_width / 2.0 <= $right} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    for {set x [expr {($left + $right) / 2.0}]} {$x + $width <= $right} {set x [expr {$x + 0.5}]} {
      if {[clear_of $straps $x $width]} {
        lappend straps [list $x $net $width]
        break
      }
    }
  }
}

# M8 strap plan
# M8 runs along the rails, so a strap over a rail takes away that rail's
# stacks to M9, even where both are of one net. Each M8 strap therefore runs
# along the middle of a row, narrow enough to keep clear of the stacks on
# both rails of that row, and joins M9 at every crossing of its own net.
set pitch $::env(PDN_M8_PITCH)
set centres {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set centres [lsort -real -unique $centres]
set m8_straps {}
foreach net {VSS VDD} start {0.25 0.75} {
  for {set target [expr {$core_bottom + $start * $pitch}]} {$target < $core_top} {set target [expr {$target + $pitch}]} {
    set best [lindex $centres 0]
    foreach y $centres {
      if {abs($y - $target) < abs($best - $target)} {
        set best $y
      }
    }
    lappend m8_straps [list $best $net]
  }
}

set cut_pitch $::env(PDN_CUT_PITCH)
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins. Each joins the rails by a via
# stack at every crossing, and the cut pitch keeps the V6 and V8 arrays as
# far apart as the rule deck wants. pdngen cuts the M8 straps where they
# would pass over a macro's stacks, and ends each piece at its last via.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
puts "pdn: [llength $straps] M9 straps at [lmap strap [lsort -real -index 0 $straps] {format %.2f%s [lindex $strap 0] [string index [lindex $strap 1] 2]}]"
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap x net strap_width
  add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch [expr {$core_right - $core_left}] \
    -offset [expr {$x - $core_left}] -nets $net -number_of_straps 1
}
puts "pdn: [llength $m8_straps] M8 straps at [lmap strap [lsort -real -index 0 $m8_straps] {format %.3f%s [lindex $strap 0] [string index [lindex $strap 1] 2]}]"
set width $::env(PDN_M8_WIDTH)
foreach strap $m8_straps {
  lassign $strap y net
  add_pdn_stripe -grid core -layer M8 -width $width -pitch [expr {$core_top - $core_bottom}] \
    -offset [expr {$y - $core_bottom}] -nets $net -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Macro grid: stacks from the M9 straps down to the macros' M4 pins
define_pdn_grid -macro -name macros -voltage_domains CORE \
  -cells {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch

# A via that pdngen cannot place leaves no other trace, so any one stops the stage
set failed_vias [file join $::env(RESULTS_DIR) 5_pdn_failed_vias.txt]
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
  error "pdngen left vias out, listed in $failed_vias"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 5_pdn
