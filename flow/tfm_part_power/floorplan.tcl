source flow/tfm_part/floorplan.tcl
