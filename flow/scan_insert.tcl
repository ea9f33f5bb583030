# Scan flop swap: every register becomes its SDFH twin, enabled by scan_en
# Environment: RESULTS_DIR, SDC_FILE, PLATFORM_DIR, NUM_CORES; settings in config.mk
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# The twin keeps the register's name and region. SDFH has the QN of
# DFFHQN, so the function is unchanged. SI stays open until the chains are
# stitched after global placement.
set swapped 0
set inverted 0
foreach inst [registers] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [scan_twin $master_name] twin inverter
  if {$twin eq $master_name} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set output [[$inst findITerm $output_pin] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  if {$inverter eq ""} {
    [$scan findITerm D] connect $data
  } else {
    set inverted_data [odb::dbNet_create $block "${name}_scan_d"]
    set inv [odb::dbInst_create $block [$db findMaster $inverter] "${name}_scan_inv"]
    [$inv findITerm A] connect $data
    [$inv findITerm Y] connect $inverted_data
    [$scan findITerm D] connect $inverted_data
    incr inverted
    if {$group ne "NULL"} {
      $group addInst $inv
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

puts "scan_insert: $swapped registers swapped, $inverted with an inverter on D"
if {$swapped == 0} {
  error "no register was swapped"
}

save_stage 4_scan
