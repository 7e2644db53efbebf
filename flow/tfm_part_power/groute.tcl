source flow/tfm_part/groute.tcl
