# OUTLINE
set core_sites 1790                  ;# 859.20 um
set core_rows 282                    ;# 1,065.96 um
set core_margin 3.84                 ;# x; y keeps one row height
set core_margin_y 3.78

# SRAM STACK
set back_gap 20.0                    ;# backs of the two pairs, halo to halo

# PINS
set pin_edge right
set pin_span {0.667 1.0}             ;# north third of the edge
set pin_layers {Metal3 Metal5}
set pin_spacing_tracks 2

# POWER
set power_pin_layer TopMetal1
set strap_width 3.2
set strap_pitch 50.4
set strap_offset 20.0
set sram_strap_width 2.4
set sram_strap_pitch 19.8
set sram_strap_offset 6.0

# PLACEMENT
set place_density 0.72
set lower_channel_units {u_filter_bank.*}

# SCAN
set scan_chains {0 1}
set scan_exclude {}
set scan_band 40.0                   ;# serpentine band height, um

# CLOCK TREE
set clock_max_skew 0.15
set clock_tree_options {}            ;# the tool's own, from its hook

# REPAIR
# The SRAMs ask up to 0.40 ns of hold at the fast corner, and the routed
# wires still move it, so hold is repaired with this much in hand.
set setup_margin 0.1
set hold_margin 0.1
set eco_setup_margin 0.05            ;# on extracted wires
set eco_hold_margin 0.05

# ROUTING
set antenna_margin 30                ;# percent below the kit's ratios
