source flow/tfm_part_power/cts.tcl
