source flow/bomet_tfm/eco.tcl
