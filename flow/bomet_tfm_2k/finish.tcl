source flow/bomet_tfm_power/finish.tcl
