# Pictures of the ECO for the documents
# Environment: IMAGE_DEF, IMAGE_FILE and IMAGE_REGION: "patch" draws the region
# around the patch's cells, and "spares" the whole block. The drawn area goes
# beside the picture (.area, in um), for scripts/eco_picture.py to mark the
# cells on it, since selection needs a window.
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_def $::env(IMAGE_DEF)
file mkdir [file dirname $::env(IMAGE_FILE)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set options {}
lappend options -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}
lappend options -display_option {{Instances/Physical/*} false}

# IMAGE_CELLS, glob patterns of the cells that the patch region frames
set patterns [expr {[info exists ::env(IMAGE_CELLS)] ? $::env(IMAGE_CELLS) : "eco1_*"}]
if {$::env(IMAGE_REGION) eq "patch"} {
  set names {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "image: no cell matches $patterns"
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set margin [expr {5 * $dbu}]
  set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
                 [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
  save_image -area $area -resolution 0.02 {*}$options $::env(IMAGE_FILE)
} else {
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -resolution [expr {[$die dx] / double($dbu) / 1600.0}] {*}$options -display_option {{Nets/*} false} \
    $::env(IMAGE_FILE)
}
set sidecar [open [file rootname $::env(IMAGE_FILE)].area w]
puts $sidecar $area
close $sidecar
if {![file exists $::env(IMAGE_FILE)]} {
  error "image: $::env(IMAGE_FILE) was not written"
}
