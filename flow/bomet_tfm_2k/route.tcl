source flow/bomet_tfm_power/route.tcl
