# Pictures of the layout for the documents
# Environment: IMAGE_DEF, the DEF to draw, and IMAGE_FILE; with IMAGE_CONGESTION
# set to 1 the design is routed globally again and drawn as a congestion map.
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_def $::env(IMAGE_DEF)
file mkdir [file dirname $::env(IMAGE_FILE)]

# About 1,600 pixels across the die, or IMAGE_PIXELS
set pixels 1600
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / double($pixels)}]

set options {}
lappend options -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}
lappend options -display_option {{Instances/Physical/*} false}

# The document's picture shows cells and macros only, which keeps it small.
if {[info exists ::env(IMAGE_PLAIN)] && $::env(IMAGE_PLAIN)} {
  lappend options -display_option {{Nets/*} false}
}

if {[info exists ::env(IMAGE_CONGESTION)] && $::env(IMAGE_CONGESTION)} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -allow_congestion -verbose
  lappend options -display_option {{Heat Maps/Routing Congestion} true} -display_option {{Nets/*} false}
  gui::set_heatmap Routing ShowLegend 1

  # Without a window the map is filled only by a first drawing, which comes
  # out empty. We draw once to a scratch file, write the map's values beside
  # the picture, and draw again.
  save_image -resolution [expr {$resolution * 8}] {*}$options [file rootname $::env(IMAGE_FILE)].scratch.png
  gui::dump_heatmap Routing [file rootname $::env(IMAGE_FILE)].csv
  file delete [file rootname $::env(IMAGE_FILE)].scratch.png
}

save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "image: $::env(IMAGE_FILE) was not written"
}
