# Read-back of the abstract LEF or a gate netlist by the layout tool
# Environment: VIEW_DIR, VIEW_CHECK (abstract, netlist or supplies), CHECK_DIR
source [file join [file dirname [info script]] settings.tcl]

set check $::env(VIEW_CHECK)
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set failures 0
proc fail {message} {
  puts "views_check: FAIL $message"
  incr ::failures
}

# Kit and macro LEFs
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

switch $check {
  netlist {
    read_verilog [file join $view_dir $design.v]
    set top $design
  }
  supplies {
    read_verilog [file join $view_dir $design.pg.v]
    set top $design
  }
  abstract {
    read_lef [file join $view_dir $design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      puts "views_check: FAIL the LEF holds no macro $design"
      exit 1
    }

    # Wrapper top with one port for each pin of the block
    set buses {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
      }
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $direction]
      } else {
        dict lappend buses $name [list "" $direction]
      }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
      set direction [lindex $bits 0 1]
      if {[lindex $bits 0 0] eq ""} {
        lappend declarations "  $direction $base"
      } else {
        set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
        lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base"
      }
      lappend connections "    .$base\($base\)"
    }
    set wrapper [file join $::env(CHECK_DIR) abstract_top.v]
    set handle [open $wrapper w]
    puts $handle "module abstract_top ([join [dict keys $buses] {, }]);"
    puts $handle "[join $declarations ";\n"];"
    puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    set top abstract_top
  }
  default {
    puts "views_check: unknown check $check"
    exit 1
  }
}

link_design $top
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "views_check: FAIL $top did not link"
  exit 1
}

# Every cell has a layout master, and every port a net
set unknown 0
set instances 0
foreach inst [$block getInsts] {
  incr instances
  if {[[$inst getMaster] getLib] eq "NULL"} {
    incr unknown
  }
}
if {$unknown > 0} {
  fail "$unknown instances have no master"
}
set ports [llength [$block getBTerms]]
puts "views_check: $check linked $top with $instances instances and $ports ports"

if {$check eq "supplies"} {
  # Every supply pin of every cell is on its own rail
  set open 0
  set crossed 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      if {[$pin getNet] eq "NULL"} {
        incr open
      } elseif {[[$pin getNet] getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
        incr crossed
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are open in the netlist with supplies"
  }
  if {$crossed > 0} {
    fail "$crossed supply pins are on the other rail"
  }
}

if {$check eq "abstract"} {
  set master [[ord::get_db] findMaster $design]
  set width [$master getWidth]
  set height [$master getHeight]
  set units [$block getDbUnitsPerMicron]
  puts [format "views_check: %s is %.3f x %.3f um" $design [expr {$width / double($units)}] [expr {$height / double($units)}]]

  # Signal pins on the outline
  set edges {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      fail "pin $name has no shape"
      continue
    }
    set edge ""
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} { set edge west }
      if {[$box xMax] == $width} { set edge east }
      if {[$box yMin] == 0} { set edge south }
      if {[$box yMax] == $height} { set edge north }
    }
    if {$edge eq ""} {
      fail "pin $name does not reach the outline"
      continue
    }
    dict incr edges "$edge $layer"
  }
  dict for {key count} $edges {
    puts "views_check: $count signal pins on the $key"
  }

  # Signal pins against the ports of the gate netlist
  set netlist_ports {}
  set handle [open [file join $view_dir $design.v]]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> high low name]} {
      if {$high eq ""} {
        lappend netlist_ports $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend netlist_ports "$name\[$bit\]"
        }
      }
    }
  }
  close $handle
  set abstract_ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend abstract_ports [$mterm getName]
    }
  }
  foreach port [lsort $netlist_ports] {
    if {$port ni $abstract_ports} {
      fail "netlist port $port has no pin in the abstract"
    }
  }
  foreach port [lsort $abstract_ports] {
    if {$port ni $netlist_ports} {
      fail "abstract pin $port is no port of the netlist"
    }
  }
  puts "views_check: [llength $abstract_ports] signal pins against [llength $netlist_ports] netlist ports"

  # Supply pins on the straps
  set strap_layer M9
  foreach {supply type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      fail "no $type pin $supply"
      continue
    }
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    puts "views_check: $supply has $shapes shapes on [dict keys $layers]"
    if {![dict exists $layers $strap_layer]} {
      fail "$supply has no shape on $strap_layer"
    }
  }

  # Obstructions on every routing and grid layer
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} {
      fail "no obstruction on $layer"
    }
  }
}

if {$failures > 0} {
  puts "views_check: $check FAIL ($failures)"
  exit 1
}
puts "views_check: $check PASS"
