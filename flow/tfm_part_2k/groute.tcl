source flow/tfm_part_power/groute.tcl
