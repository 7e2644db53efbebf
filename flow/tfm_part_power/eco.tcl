source flow/tfm_part/eco.tcl
