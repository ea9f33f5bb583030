# Own buffer beside the pin of each output that is also read inside the block
source [file join [file dirname [info script]] settings.tcl]

load_stage 8_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [$block getInsts]

# An output net that also feeds logic inside carries the top's load on those
# inside paths, which a timing model cannot follow: the model writer then
# times them at the driver's largest load (cmd_ready is read by the
# cmd_valid logic). A buffer of its own at the pin takes the top's load off
# the inside net.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set inside 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set inside 1
    }
  }
  if {!$inside} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $::env(OUTPUT_PORT_BUFFER) \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch $buffer
  puts "output_buffers: buffer on output [$bterm getName]"
  incr buffered
}

# Only the new buffers move
foreach inst $start_cells {
  set status($inst) [$inst getPlacementStatus]
  if {[$inst isPlaced] && $status($inst) ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus $status($inst)
}
check_placement -verbose
puts "output_buffers: $buffered outputs buffered"

save_stage 8_outputs
