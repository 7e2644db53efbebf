# OUTLINE
# The die follows from the partition's outline: two partitions and their
# channel high, two partitions and the spine wide.
set spine_width 1286.40
set pair_channel 40.0                ;# between the partitions of a pair
# A band across the whole north edge, above the upper partitions, brings the
# outline to about 1.3:1 within 7 mm2.
set north_band 113.40
set core_margin 3.84
set core_margin_y 3.78

# MACROS
set adc_ring 30.0                    ;# placement blockage round the ADC
set image_channel 80.0               ;# between the pin edges of an image SRAM pair
set image_back_gap 20.0
set north_strip 80.0                 ;# register file and readout above the image SRAMs

# PINS
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_spacing_tracks 3
set south_ports {ain}

# POWER
set spine_strap_width 3.2            ;# TopMetal1, in the spine
set spine_strap_pitch 50.4
set global_strap_width 4.0           ;# TopMetal2, across the die
set global_strap_pitch 40.0
set global_strap_offset 10.0
set supply_pin_length 4.0            ;# VDD and VSS pins at the strap ends
set sram_strap_width 2.4
set sram_strap_pitch 19.8
set sram_strap_offset 6.0
set analog_strap_layers {TopMetal1 TopMetal2}

# PLACEMENT
set place_density 0.75
set capture_fence_rows 8             ;# ADC capture registers, above the ring
set capture_fence_margin 20.0        ;# beyond the outer ADC pins on each side
set geometry_density 0.62            ;# geometry lanes and angle tables, in their band
set stack_corner_density 40          ;# percent, at the lowest image SRAM's lower corners
set stack_corner_outside 80.0
set stack_corner_inside 40.0
set stack_corner_below 60.0

# SCAN
set scan_chains {8 9 10 11}
set scan_exclude {u_reset.* u_reset/*}
set scan_band 40.0

# CLOCK TREE
set clock_max_skew 0.2
set clock_tree_options {}            ;# the tool's own, from its hook
set clock_trunk_layers {Metal4 Metal5}

# REPAIR
set setup_margin 0.1
set hold_margin 0.05
set hold_uncertainty 0.05            ;# the constraints' own
# Hold into the image SRAMs is repaired with more in hand, because routed
# wires still move their pins' arrivals.
set sram_hold_margin 0.1
set eco_setup_margin 0.05            ;# on extracted wires
set eco_hold_margin 0.05

# ROUTING
# Metal1 carries signals too, since the spine's channels and bands need every
# track below the grid.
set signal_layers {Metal1 Metal5}
set antenna_margin 30
