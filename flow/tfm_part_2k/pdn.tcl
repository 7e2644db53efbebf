source flow/tfm_part_power/pdn.tcl
