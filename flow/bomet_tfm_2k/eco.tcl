source flow/bomet_tfm_power/eco.tcl
