source flow/common/open.tcl
source flow/common/report.tcl

set corner $::env(CORNERS)

# PARASITICS
# A routed partition is extracted, a placed one estimated.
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

# LAYOUT VIEW
# Every layer in use is closed over the block, so the top reaches it only at
# its pins, and TopMetal2 stays free for the top's grid.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/tfm_part.lef
}

# TIMING VIEW
write_timing_model -corner $corner -library_name tfm_part_$corner $results/tfm_part_$corner.lib
