# Release 1.4 lays the partition out anew with release 1.0's settings, but
# for those below.
source flow/tfm_part/settings.tcl

# SPARES
# Laid in after placement by release 1.2's plan. Laid in after the clock
# tree, they took free sites of the pin column that its routes then lacked,
# and global routing overflowed there. The partition keeps its spares within
# 1% of the placed area.
set spare_level tfm_part
set spare_area_scale 1.0
set spare_reach_margin 0.0

# CLOCK TREE
# The top's tree needs double spacing on its root nets alone, and so does
# this one, behind its clock gates.
lappend clock_tree_options -apply_ndr root_only
