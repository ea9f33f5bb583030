# ECO timing repair on the extracted parasitics of the stage before
# Environment: ECO_REPAIR_FROM and ECO_REPAIR_TO, the stages; margins in ps
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set from $::env(ECO_REPAIR_FROM)
set to $::env(ECO_REPAIR_TO)
load_stage $from {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) $from.spef]
}

set block [ord::get_db_block]
set record [open [file join $::env(RESULTS_DIR) ${to}_record.txt] w]

proc report_slack {record label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts $record [format "%s: worst setup %.1f ps, worst hold %.1f ps (both corners, extracted)" $label $setup $hold]
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -group_path_count 5 -format end
  }
  return [list $setup $hold]
}

lassign [report_slack $record "before repair"] setup hold

# Repair
# Only where a miss shows. The 1.0 cells keep their masters and places
# (dont_touch), so repair resizes the patch's cells and adds buffers. The
# repaired nets are estimated from their placement until the next extraction.
set repaired 0
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
  set repaired 1
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }

  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) $from.spef]
  }
  global_route -start_incremental
  hold_port_trees {scan_en core_rst_n} 1
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  hold_port_trees {scan_en core_rst_n} 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # Legalization moves only what repair added or resized.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  foreach inst [$block getInsts] {
    set status($inst) [$inst getPlacementStatus]
    if {[lsearch -exact $changed $inst] < 0 && [$inst isPlaced] && $status($inst) ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [array names status] {
    $inst setPlacementStatus $status($inst)
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added 0
  set resized 0
  foreach inst $changed {
    if {[dict exists $before [$inst getName]]} {
      incr resized
      puts $record "  resized [$inst getName] [dict get $before [$inst getName]] -> [[$inst getMaster] getName]"
    } else {
      incr added
      puts $record "  added [$inst getName] [[$inst getMaster] getName]"
    }
  }
  puts $record "repair: $added cells added, $resized resized, [llength $nets] nets rerouted"

  global_route -end_incremental -congestion_report_file [file join $::env(RESULTS_DIR) ${to}_congestion.rpt]
  set violations_report [file join $::env(RESULTS_DIR) ${to}_drc.rpt]
  detailed_route \
    -output_drc $violations_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  set antenna_violations [check_antennas -report_file [file join $::env(RESULTS_DIR) ${to}_antenna.rpt]]
  set report [open $violations_report]
  set route_violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$route_violations > 0 || $antenna_violations > 0} {
    close $record
    save_stage $to
    error "eco: $route_violations router violations and $antenna_violations antenna violations left (see $violations_report)"
  }
} else {
  puts $record "repair: none needed"
}

close $record
save_stage $to
