# Placement after stitching: repair, legalization and the placement checks
# Environment: RESULTS_DIR, SDC_FILE, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

load_stage 7_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Placement
# The chains and their port buffers are new since the first placement, so
# the placer goes on from the places it found then.
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Repair
# This is where scan_en, which reaches every scan flop and clock gate, gets
# its buffer tree.
repair_design

# Cells that repair adds for a lane, such as the tie cells of the elastic
# buffer's unused inputs, are named after it and join its region.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [regexp {^u_lane\[?([0-3])\]?[._]} [$inst getName] -> lane]} {
    [$block findGroup lane$lane] addInst $inst
  }
}
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "place: [$inst getName]/[[$pin getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}

# Macros: inside the core, fixed, and clear of each other
lassign [core_box] core_left core_bottom core_right core_top
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lassign $edges left bottom right top
  if {$left < $core_left - 1e-3 || $bottom < $core_bottom - 1e-3 || $right > $core_right + 1e-3 || $top > $core_top + 1e-3} {
    puts "place: macro [$inst getName] leaves the core"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "place: macro [$inst getName] is not fixed"
    incr illegal
  }
  foreach other $macros {
    lassign $other name other_left other_bottom other_right other_top
    if {$left < $other_right - 1e-3 && $other_left < $right - 1e-3 && $bottom < $other_top - 1e-3 && $other_bottom < $top - 1e-3} {
      puts "place: macro [$inst getName] overlaps $name"
      incr illegal
    }
  }
  lappend macros [concat [list [$inst getName]] $edges]
}

# Timing and constraints
set unconstrained_report [file join $::env(RESULTS_DIR) 8_place_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints > $unconstrained_report
# The scan enable pins are left out: this mode sees scan_en as a free
# input with a false path, and the shift constraints time them.
set report [open $unconstrained_report]
set unconstrained 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SE $pin]} {
    puts "place: unconstrained endpoint $pin"
    incr unconstrained
  }
}
close $report
report_worst_slack -max
report_worst_slack -min
report_tns

# Scan enable tree
set scan_enable [[$block findBTerm scan_en] getNet]
set largest 0
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set largest [expr {max($largest, [llength [$net getITerms]])}]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "place: largest scan_en net has $largest pins"

save_stage 8_place

if {$unconnected > 0 || $illegal > 0 || $unconstrained > 0} {
  error "placement checks: $unconnected supply pins open, $illegal macro faults, $unconstrained unconstrained endpoints (see $unconstrained_report)"
}
