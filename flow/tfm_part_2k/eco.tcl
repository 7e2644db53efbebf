source flow/tfm_part_power/eco.tcl
