# Layout views of the final database: abstract LEF and gate netlists
# Environment: VIEW_DIR, which holds the final database already
source [file join [file dirname [info script]] settings.tcl]

set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

read_db [file join $view_dir $design.odb]

# Abstract
# Every layer that the block uses is blocked over the whole outline, so the
# top routes around the block and reaches it only at its pins and straps.
write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]

# Netlists
# The plain netlist leaves out fill and tap cells, which have no timing view.
# The one with supplies keeps them, since their rails are joined.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $view_dir $design.v]
write_verilog -include_pwr_gnd [file join $view_dir $design.pg.v]
