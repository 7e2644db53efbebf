source flow/tfm_part_power/finish.tcl
