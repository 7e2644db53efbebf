source flow/bomet_tfm/groute.tcl

# SPARES
# Laid in once the diodes beside the partitions' pins stand, since the spares
# must reach them too. The groups' tie nets join the global routes.
global_route -start_incremental
source flow/spare/lay_in.tcl
global_route -end_incremental
save_stage 5_1_groute
