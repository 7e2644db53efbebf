source flow/tfm_part_power/route.tcl
