source flow/bomet_tfm/pdn.tcl
