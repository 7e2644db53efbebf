source flow/bomet_tfm/groute.tcl
