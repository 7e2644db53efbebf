source flow/tfm_part_power/floorplan.tcl
