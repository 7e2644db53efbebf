source flow/bomet_tfm/route.tcl
