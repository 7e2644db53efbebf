# Release 1.4 lays the partition out anew with release 1.0's settings, but
# for those below.
source flow/tfm_part/settings.tcl

# SPARES
# Laid in at placement by the plan of release 1.2.
set spare_level tfm_part

# CLOCK TREE
# The top's tree needs double spacing on its root nets alone, and so does
# this one, behind its clock gates.
lappend clock_tree_options -apply_ndr root_only
