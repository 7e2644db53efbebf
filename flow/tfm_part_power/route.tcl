source flow/tfm_part/route.tcl
