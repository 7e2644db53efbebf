source flow/tfm_part/pdn.tcl
