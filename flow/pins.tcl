# Pin placement: lanes west, command and result east, clock and test south
# Environment: RESULTS_DIR, SDC_FILE, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set track 0.048

# Ports of a bus, lowest bit first
proc bus {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      regexp {\[(\d+)\]$} [$bterm getName] -> bit
      lappend ports [list $bit [$bterm getName]]
    }
  }
  return [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}

proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# West edge
# Each lane's pins run north to south below its elastic buffer, inside
# the lane's stripe: clock, valid, marker, data, reset and scan.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    regexp {(\d+)} [$inst getName] -> lane
    set buffer_bottom($lane) [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
set stripe [expr {$height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set pins [concat lane_clk$lane lane${lane}_valid lane${lane}_marker [bus "lane${lane}_data*"] \
    lane_rst_n$lane "scan_in\[$lane\]" "scan_out\[$lane\]"]
  set top [expr {$buffer_bottom($lane) - $::env(MACRO_ROWS_HALO_Y)}]
  set bottom [expr {$core_top - ($lane + 1) * $stripe + $track}]
  set pitch [expr {min($::env(LANE_PIN_PITCH), floor(($top - $bottom) / [llength $pins] / $track) * $track)}]
  if {$pitch < 2 * $track} {
    error "lane $lane: no room for [llength $pins] pins below its buffer"
  }
  set y [snap [expr {$top - $pitch / 2.0}] $track]
  foreach pin $pins {
    pin_at $pin $::env(IO_PLACER_H) 0 $y
    set y [expr {$y - $pitch}]
  }
}

# East edge
# Command in the north half and result in the south half, spread evenly.
set command [concat [bus "cmd_data*"] cmd_first cmd_last cmd_valid cmd_ready]
set result [concat res_valid res_first res_last [bus "res_data*"] res_ready]
set middle [expr {$core_bottom + $height / 2.0}]
set pitch [expr {floor(($core_top - $middle - 1.0) / [llength $command] / $track) * $track}]
set y [snap [expr {$core_top - $pitch / 2.0}] $track]
foreach pin $command {
  pin_at $pin $::env(IO_PLACER_H) $die_right $y
  set y [expr {$y - $pitch}]
}
set pitch [expr {floor(($middle - $core_bottom - 1.0) / [llength $result] / $track) * $track}]
set y [snap [expr {$middle - 1.0 - $pitch / 2.0}] $track]
foreach pin $result {
  pin_at $pin $::env(IO_PLACER_H) $die_right $y
  set y [expr {$y - $pitch}]
}

# South edge
# Clock and reset at the centre, scan enable beside them. The core scan
# pins are spread over the edge between the lane and host bands, clear of
# the macros that sit on the south edge, each chain's input next to its
# output.
set centre [snap [expr {$core_left + $width / 2.0}] $track]
pin_at core_clk $::env(IO_PLACER_V) $centre 0
pin_at core_rst_n $::env(IO_PLACER_V) [expr {$centre + 20 * $track}] 0
pin_at scan_en $::env(IO_PLACER_V) [expr {$centre - 20 * $track}] 0

set free [list [list [expr {$core_left + $::env(LANE_REGION_END) * $width}] \
                     [expr {$core_left + $::env(HOST_REGION_START) * $width}]]]
set blocked [list [list [expr {$centre - 2.0}] [expr {$centre + 2.0}]]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] / double($dbu) < $core_bottom + 0.5} {
    lappend blocked [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box xMax] / double($dbu) + 1.0}]]
  }
}
foreach cut $blocked {
  lassign $cut cut_start cut_end
  set pieces {}
  foreach span $free {
    lassign $span start end
    if {$cut_end <= $start || $cut_start >= $end} {
      lappend pieces $span
      continue
    }
    if {$cut_start > $start} {
      lappend pieces [list $start $cut_start]
    }
    if {$cut_end < $end} {
      lappend pieces [list $cut_end $end]
    }
  }
  set free $pieces
}

set scan_pins {}
for {set chain 4} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set total 0.0
foreach span $free {
  set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
}
set step [expr {$total / [llength $scan_pins]}]
set distance [expr {$step / 2.0}]
foreach pin $scan_pins {
  set left $distance
  foreach span $free {
    lassign $span start end
    if {$left <= $end - $start} {
      break
    }
    set left [expr {$left - ($end - $start)}]
  }
  pin_at $pin $::env(IO_PLACER_V) [snap [expr {$start + $left}] $track] 0
  set distance [expr {$distance + $step}]
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] is not placed"
  }
}

save_stage 3_pins
