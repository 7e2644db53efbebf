# SETTINGS
set platform $::env(PLATFORM)
set results $::env(RESULTS)
set level $::env(LEVEL)
source flow/common/settings.tcl
source flow/$level/settings.tcl

# LIBRARIES

# Setup is repaired at the slow corner and hold is read at the fast one; a
# timing view is written with its own corner alone.
proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
  read_libraries
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(NETLIST)
  # A level of a later release keeps its design's module name.
  if {[info exists ::env(DESIGN)]} {
    link_design $::env(DESIGN)
  } else {
    link_design $level
  }
}

# CONSTRAINTS
# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the SDC reads from clock_tree_built.
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

set_dont_use $dont_use_cells
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# TOOL SETTINGS
# Commands of the place and route tool's own, kept apart from the flow.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
