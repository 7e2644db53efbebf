source flow/tfm_part_power/place.tcl
