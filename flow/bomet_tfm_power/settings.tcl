# Release 1.4 lays the top out anew with release 1.0's settings, but for
# those below.
source flow/bomet_tfm/settings.tcl

# SPARES
# Laid in after global routing by release 1.2's plan. The top's last repairs
# add about 1% of area, and its spares must come to 1.0 to 1.1% of the final
# area.
set spare_level bomet_tfm
set spare_area_scale 1.03
# The ECO stage's repair buffers come after the plan, and one of them stood
# 7 um beyond the reach, so the plan covers the cells outside the channels
# 15 um closer.
set spare_reach_margin 15.0

# CLOCK TREE
# Behind a thousand clock gates the tree has three times the nets, and with
# double spacing on half its levels the router needed 14 minutes where it
# had needed one. Only the root nets keep the rule.
lappend clock_tree_options -apply_ndr root_only
