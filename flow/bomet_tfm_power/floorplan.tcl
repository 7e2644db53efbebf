source flow/bomet_tfm/floorplan.tcl
