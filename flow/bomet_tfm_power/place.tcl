source flow/bomet_tfm/place.tcl

# CLOCK GATES
source flow/power/gates.tcl
save_stage 3_place
