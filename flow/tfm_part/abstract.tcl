source flow/common/open.tcl

set corner $::env(CORNERS)

# LAYOUT VIEW
# Every layer in use is closed over the block, so the top reaches it only at
# its pins, and TopMetal2 stays free for the top's grid.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/tfm_part.lef
}

# TIMING VIEW
write_timing_model -corner $corner -library_name tfm_part_$corner $results/tfm_part_$corner.lib
