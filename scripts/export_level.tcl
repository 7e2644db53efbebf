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
# The flow's own nominal SPEF of the same stage is taken where there is one.
# Otherwise a routed layout is extracted with the kit's rules, and a placed
# one gets the placer's estimate. The platform's setRC.tcl overwrites the via
# layers' resistance, which the extractor reads, with a tenth of the
# technology LEF's, so it is sourced for the estimate alone.
source flow/common/settings.tcl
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
  file copy -force $::env(FLOW_SPEF) $stem.spef
} elseif {$routed} {
  set source extracted
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stem.spef
} else {
  set source estimated
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $stem
  foreach corner {slow fast} {
    file rename -force ${stem}_$corner ${stem}_$corner.spef
  }
}

# CORNERS
# The rules are nominal, so each corner's capacitance is scaled through the
# SPEF's capacitance unit by the flow's factor, as sign-off does.
if {$source ne "estimated"} {
  set file [open $stem.spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text line unit scale]} {
    error "export: no *C_UNIT line in $stem.spef"
  }
  foreach corner {slow fast} {
    set factor [dict get $corner_capacitance $corner]
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr {$unit * $factor}] $scale"]
    close $file
  }
  file delete $stem.spef
  append source ", capacitance scaled by [dict get $corner_capacitance slow] (slow) and [dict get $corner_capacitance fast] (fast)"
}
set record [open $stem.parasitics w]
puts $record "$source from [file tail $::env(DEF)]"
close $record
puts "export: $source parasitics written"
