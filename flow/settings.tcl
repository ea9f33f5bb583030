# Common setup for the layout stages, sourced by each of them

set flow_dir [file dirname [file normalize [info script]]]

# Settings from config.mk, unless the environment already has them
set config [open [file join $flow_dir config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
}
close $config

# Paths
foreach {name value} [list \
    PLATFORM_DIR  [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7] \
    SYNTH_NETLIST build/synth/foxglove_brp.synth.v \
    SDC_FILE      constraints/func.sdc \
    RESULTS_DIR   build/pnr \
    NUM_CORES     4] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
file mkdir $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries: every threshold flavour and the macros, at the slow corner alone
# or, from the clock tree on, at the slow and fast corners in one session. The
# macros have a typical view only, which serves both corners.
proc read_libraries {{corners slow}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set lib $platform/lib/NLDM
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $::env(ASAP7_USE_VT) {
      read_liberty {*}$option $lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$option $lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty {*}$option $lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$option $lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty {*}$option $lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
      read_liberty {*}$option $lib/$macro.lib
    }
  }
}

proc read_constraints {} {
  if {![file exists $::env(SDC_FILE)]} {
    error "constraints $::env(SDC_FILE) not found"
  }
  # Placement and repair see scan_en as a free input, so that hold repair
  # covers the shift paths too.
  set ::scan_en_free 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [file join $::env(RESULTS_DIR) $stage.odb]
  read_constraints
}

proc save_stage {stage} {
  write_db [file join $::env(RESULTS_DIR) $stage.odb]
  write_def [file join $::env(RESULTS_DIR) $stage.def]
}

# Clock domain of a clock pin: the port that drives it, through buffers,
# inverters and clock gates. Gated clocks belong to their source clock.
proc clock_root {iterm} {
  global clock_root_cache
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set net_name [$net getName]
    if {[info exists clock_root_cache($net_name)]} {
      set root $clock_root_cache($net_name)
      break
    }
    lappend visited $net_name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        set inputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
        if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set next [[lindex $inputs 0] getNet]
        }
      }
    }
    set net $next
  }
  foreach name $visited {
    set clock_root_cache($name) $root
  }
  return $root
}

# Registers of the design, by master name
proc registers {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}

# Scan twin of a register master: SDFH of the same drive and flavour. DFFHQx4
# has Q where SDFHx4 has QN, so it takes an inverter on D as well.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return [list SDFHx${drive}_ASAP7_75t_$flavour ""]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return [list SDFHx4_ASAP7_75t_$flavour INVx1_ASAP7_75t_$flavour]
  }
  if {[regexp {^SDFH} $master_name]} {
    return [list $master_name ""]
  }
  error "register $master_name has no scan twin"
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
               [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Buffer tree of an input port: its nets and the buffers and inverters on them
proc port_tree {port} {
  set nets {}
  set cells {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets $cells]
}

# Setup repair leaves the trees of the static and asynchronous inputs alone.
# Working on a failing reset path, it once rebuilt the scan_en tree and strung
# it across the die (785 ps of slew at the SE pins).
proc hold_port_trees {ports value} {
  foreach port $ports {
    lassign [port_tree $port] nets cells
    foreach object [concat $nets $cells] {
      $object setDoNotTouch $value
    }
  }
}
