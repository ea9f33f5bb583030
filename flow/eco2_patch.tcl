# Metal-only patch on the routed 1.1 database: spare cells rewired, no cell touched
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(ECO2_START)
set block [ord::get_db_block]
set record [open [file join $::env(RESULTS_DIR) 13_patched_record.txt] w]

# Cells and connections before the patch
proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

set cells_before [cell_list]
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Patch
# Spare cells and their tie nets carry dont_touch from 1.1, which odb enforces
# on connect and disconnect, so the flag is lifted around each change.
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco2: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: pin $inst_name/$pin_name not found"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco2: net $net_name not found"
  }
  if {[$net isSpecial]} {
    error "eco2: net $net_name is a supply net"
  }
  set old_net [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old_net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Only the two patch commands may appear, each on a line of its own and with
# names as plain or braced words, so that sourcing substitutes nothing.
set patch_file [open $::env(ECO2_PATCH)]
set patch_lines [split [read $patch_file] "\n"]
close $patch_file
set line_number 0
foreach line $patch_lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^eco_(net|connect)(\s+(\{[^{}]*\}|[^\s{}\[\]$;\\"]+))+$} $line -> command] \
        || [llength $line] != [dict get {net 2 connect 4} $command]} {
    error "eco2: $::env(ECO2_PATCH):$line_number is not a patch command: $line"
  }
}
source $::env(ECO2_PATCH)

# Cells after the patch
set cells_after [cell_list]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach cell $cells_before {
    set before([lindex $cell 0]) $cell
  }
  foreach cell $cells_after {
    set name [lindex $cell 0]
    if {![info exists before($name)] || $before($name) ne $cell} {
      puts $record "changed cell: $cell"
      incr changed
    }
    unset -nocomplain before($name)
  }
  foreach name [array names before] {
    puts $record "removed cell: $before($name)"
    incr changed
  }
  close $record
  error "eco2: the patch added, removed, moved or resized $changed cells"
}
puts $record "cells: [llength $cells_after], unchanged"

# Touched nets: new ones and those whose pins changed, tie nets included
set touched {}
set new_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)]} {
    lappend touched $net
    incr new_nets
  } elseif {[net_pins $net] ne $pins_before($name)} {
    lappend touched $net
  }
}
puts $record "touched nets: [llength $touched], of them new: $new_nets"

# Where the old pins of each touched net went, with their boxes, so that the
# old wiring can go to the net that holds most of them
# OLD rows: old net, pin and its net now; NOW rows: every pin of a touched
# net after the patch; BOX rows: each shape of those pins, placed
proc pin_now {pin} {
  if {[string match "PIN/*" $pin]} {
    return "-"
  }
  set slash [string last "/" $pin]
  set iterm [[[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]] \
    findITerm [string range $pin [expr {$slash + 1}] end]]
  set now [$iterm getNet]
  return [expr {$now eq "NULL" ? "-" : [$now getName]}]
}
proc pin_boxes {file pin} {
  if {[string match "PIN/*" $pin]} {
    return
  }
  set slash [string last "/" $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  set transform [$inst getTransform]
  foreach mpin [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      puts $file "BOX $pin [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
set pins_file [open [file join $::env(RESULTS_DIR) 13_patched_pins.txt] w]
set boxed {}
foreach net $touched {
  set name [$net getName]
  set pins [net_pins $net]
  if {[info exists pins_before($name)]} {
    foreach pin $pins_before($name) {
      puts $pins_file "OLD $name $pin [pin_now $pin]"
    }
    set pins [concat $pins $pins_before($name)]
  }
  foreach pin [net_pins $net] {
    puts $pins_file "NOW $name $pin"
  }
  foreach pin [lsort -unique $pins] {
    if {[lsearch -exact $boxed $pin] < 0} {
      pin_boxes $pins_file $pin
      lappend boxed $pin
    }
  }
}
close $pins_file

# Vias with their bottom and top routing layers, for the layers that a cut
# removes
set vias_file [open [file join $::env(RESULTS_DIR) 13_patched_vias.txt] w]
foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
  puts $vias_file "[$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
close $vias_file

# Old wiring of the touched nets
# Every layer up to the highest one that it reached changes, whatever the new
# wiring uses.
set tech [[ord::get_db] getTech]
set top_level 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set nets_file [open [file join $::env(RESULTS_DIR) 13_patched_nets.txt] w]
foreach net $touched {
  set wire [$net getWire]
  set level 0
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    odb::dbWire_destroy $wire
  }
  set top_level [expr {max($top_level, $level)}]
  set layer_name [expr {$level ? [[$tech findRoutingLayer $level] getName] : "-"}]
  puts $nets_file [format "%s %s %d %s" [$net getName] [$net getSigType] [llength [net_pins $net]] $layer_name]
}
close $nets_file
set old_top [expr {$top_level ? [[$tech findRoutingLayer $top_level] getName] : "none"}]
puts $record "highest layer of the removed wiring: $old_top"
close $record

write_def [file join $::env(RESULTS_DIR) 13_patched.def]
