# Register at the other end of each east port's worst setup path: its place,
# its distance from the pin, and the path's slack, at one corner
# Environment: DEF, SPEF, SDC, CORNER (slow or fast), REPORT; PLATFORM_DIR and
# NUM_CORES optional

foreach name {DEF SPEF SDC CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_registers: $name is not set"
    exit 1
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    puts "port_registers: $file not found"
    exit 1
  }
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set process [dict get {slow SS fast FF} $::env(CORNER)]

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
set macros {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# One line a port: port, direction, register, its x and y (um), distance from
# the pin (um, Manhattan), slack (ps)
set out [open $::env(REPORT) w]
puts $out "# east ports, corner $::env(CORNER), [file tail $::env(DEF)] with [file tail $::env(SDC)]"
puts $out "# port direction register x_um y_um distance_um slack_ps"
set count 0
foreach port [get_ports {cmd_* res_*}] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack] 0]
  } else {
    set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1 -sort_by_slack] 0]
  }
  # Unread command bits have no path
  if {$path eq ""} {
    puts $out "$name $direction none"
    continue
  }
  set register_pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
  set instance [$block findInst [get_full_name [get_property $register_pin instance]]]
  set bterm [$block findBTerm $name]
  if {$instance eq "NULL" || $bterm eq "NULL"} {
    puts "port_registers: can't place $name"
    exit 1
  }
  lassign [center [$instance getBBox]] cell_x cell_y
  lassign [center [$bterm getBBox]] pin_x pin_y
  set distance [expr {(abs($cell_x - $pin_x) + abs($cell_y - $pin_y)) / $dbu}]
  puts $out [format "%s %s %s %.1f %.1f %.1f %.1f" $name $direction [$instance getName] \
    [expr {$cell_x / $dbu}] [expr {$cell_y / $dbu}] $distance [get_property $path slack]]
  incr count
}
close $out
if {$count == 0} {
  puts "port_registers: no east port"
  exit 1
}
puts "port_registers: $count ports written to $::env(REPORT)"
