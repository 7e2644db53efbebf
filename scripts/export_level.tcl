# DESIGN
set platform $::env(PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF)
file mkdir [file dirname $::env(NETLIST_OUT)]

# NETLIST
# Fill, decap and tap cells have no function and no model, so they are left out.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST_OUT)

# PARASITICS
# The flow's own SPEF of the same stage is taken as it is. Otherwise a routed
# layout is extracted with the kit's rules, and a placed one gets the placer's
# estimate.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stem [file rootname $::env(NETLIST_OUT)]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  set source "extracted by the flow"
  foreach corner {slow fast} {
    file copy -force $::env(FLOW_SPEF) ${stem}_$corner.spef
  }
} elseif {$routed} {
  # One nominal extraction stands in for both corners.
  set source extracted
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef ${stem}_slow.spef
  file copy -force ${stem}_slow.spef ${stem}_fast.spef
} else {
  set source estimated
  estimate_parasitics -placement -spef_file $stem
  foreach corner {slow fast} {
    file rename -force ${stem}_$corner ${stem}_$corner.spef
  }
}
set record [open $stem.parasitics w]
puts $record "$source from [file tail $::env(DEF)]"
close $record
puts "export: $source parasitics written"
