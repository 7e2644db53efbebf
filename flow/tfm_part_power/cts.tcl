source flow/tfm_part/cts.tcl
