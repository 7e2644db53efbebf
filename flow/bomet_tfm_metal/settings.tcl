# Release 1.3 changes the top with its own settings.
source flow/bomet_tfm/settings.tcl

# MASKS
# The change is drawn on these layers alone. Every other metal and via layer
# stays as release 1.2 drew it.
set metal_layers {Metal1 Via1 Metal2 Via2 Metal3}
set metal_route_bottom Metal2
set metal_route_top Metal3

# A cut pin's wire is taken back on the changed layers, from the pin to the
# first branch, pin or held layer, but no further than this from the pin.
set metal_prune_reach 20.0

# SPARES
set spare_prefix spare_

# Used spare pins that keep the way in of their tie net, where the router
# finds no other between the fixed wires round them.
set metal_keep_ways {}
