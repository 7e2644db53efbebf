source flow/bomet_tfm/cts.tcl
