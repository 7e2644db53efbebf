source flow/tfm_part/place.tcl

# CLOCK GATES
source flow/power/gates.tcl

# SPARES
source flow/spare/lay_in.tcl
save_stage 3_place
