# Scan stitching by location: one chain per lane clock, twelve on core_clk
# Environment: RESULTS_DIR, SDC_FILE, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_sync_first {inst} {
  return [string match "*$::env(SCAN_SYNC_FIRST_STAGE)*" [$inst getName]]
}

# A chain must not end on a synchronizer's first stage, because its output
# would then reach a port straight from a metastable flop. The last flop
# that is not one takes the end.
proc fix_end {chain} {
  if {![is_sync_first [lindex $chain end]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![is_sync_first [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "chain holds only synchronizer first stages"
}

# Nearest neighbour from a start point, for the short lane chains
proc order_nearest {flops start} {
  set order {}
  lassign $start x y
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [centre [lindex $left $index]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set next [lindex $left $best]
    lappend order $next
    lassign [centre $next] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

# Serpentine through a column, in bands of four rows
proc order_serpentine {flops upward} {
  set band 1.08
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {int(floor($y / $band))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Registers by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      error "register [$inst getName] is not a scan flop"
    }
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "register [$inst getName] has no clock from a port"
  }
  dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
  if {![regexp {^(core_clk|lane_clk[0-3])$} $root]} {
    error "registers on an unexpected clock $root"
  }
}

# Lane chains: chain N holds every register of lane_clkN
set chains {}
for {set lane 0} {$lane < 4} {incr lane} {
  set flops [dict get $domains lane_clk$lane]
  dict set chains $lane [fix_end [order_nearest $flops [pin_centre "scan_in\[$lane\]"]]]
}

# Core chains
# Core registers are cut into equal columns from west to east, and each
# column's chain runs north through its west half and back south through
# its east half, so it starts and ends at the south edge where its pins
# are. Pin pairs are taken in the same west-to-east order.
set core_chains $::env(SCAN_CORE_CHAINS)
set keyed {}
foreach inst [dict get $domains core_clk] {
  lappend keyed [list [lindex [centre $inst] 0] $inst]
}
set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
set pairs {}
for {set chain 4} {$chain < 4 + $core_chains} {incr chain} {
  lappend pairs [list [lindex [pin_centre "scan_in\[$chain\]"] 0] $chain]
}
set pairs [lsort -real -index 0 $pairs]
set count [llength $sorted]
for {set column 0} {$column < $core_chains} {incr column} {
  set first [expr {$column * $count / $core_chains}]
  set last [expr {($column + 1) * $count / $core_chains - 1}]
  set flops [lrange $sorted $first $last]
  set half [expr {[llength $flops] / 2}]
  set chain [concat [order_serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
                    [order_serpentine [lrange $flops $half end] 0]]
  dict set chains [lindex $pairs $column 1] [fix_end $chain]
}

# Stitch
# SDFH has only QN, so every link inverts. The port scan_out is driven by
# a new buffer, and the tie-low driver that the RTL left on it is removed.
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0.0
  set last_point [pin_centre "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    lassign $last_point x y
    lassign [centre $inst] fx fy
    set length [expr {$length + abs($fx - $x) + abs($fy - $y)}]
    set last_point [list $fx $fy]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach driver [$port_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set driver_inst [$driver getInst]
    $driver disconnect
    while {$driver_inst ne "NULL"} {
      set loaded 0
      foreach pin [$driver_inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
          set loaded 1
        }
      }
      if {$loaded} {
        break
      }
      set upstream "NULL"
      foreach pin [$driver_inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set net [$pin getNet]
          foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [$source getInst] ne $driver_inst} {
              set upstream [$source getInst]
            }
          }
        }
      }
      foreach pin [$driver_inst getITerms] {
        set net [$pin getNet]
        $pin disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $driver_inst
      set driver_inst $upstream
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [pin_centre "scan_out\[$index\]"] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED

  set domain [expr {$index < 4 ? "lane_clk$index" : "core_clk"}]
  puts [format "scan_stitch: chain %2d  %-9s %5d flops  %8.0f um  ends on %s" \
    $index $domain [llength $chain] $length [[lindex $chain end] getName]]
  puts $report "chain $index $domain [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

save_stage 7_stitch
