source flow/tfm_part/finish.tcl
