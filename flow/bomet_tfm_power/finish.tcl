source flow/bomet_tfm/finish.tcl
