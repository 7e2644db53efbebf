source flow/common/open.tcl
source flow/common/report.tcl

set corner $::env(CORNERS)

# PARASITICS
# A routed level is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set parasitics extraction
}
stage_parasitics

# LAYOUT VIEW AND NETLIST
# Every layer in use is closed over the block, so the level above reaches it
# only at its pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $results/$level.v
}

# TIMING VIEW
write_timing_model -corner $corner -library_name ${level}_$corner $results/${level}_$corner.lib
