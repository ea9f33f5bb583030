# Clock tree trial: power and register clock slew of a clock tree stage
#   DB=STAGE.odb CORNER=TT|SS|FF, run from the project root in the layout tool
# Power is OpenSTA's report at the corner's libraries, with placement
# parasitics and an input activity of 0.1, so it compares trees on one
# placement and is not the sign-off figure.

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner $::env(CORNER)

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macros {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Design
read_db $::env(DB)
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Power
set_power_activity -input -activity 0.1
set_power_activity -input_port scan_en -activity 0
report_power

# Tree cells
set tree [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match ICG* $master]} {
    dict incr tree $master
  }
}
foreach master [lsort [dict keys $tree]] {
  puts [format "tree cell %-24s %5d" $master [dict get $tree $master]]
}

# Worst slew at a register clock pin
set worst 0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_property $pin full_name]
    }
  }
}
puts [format "register clock slew %s: %.1f ps at %s" $corner $worst $worst_pin]
report_clock_latency -clock core_clk
