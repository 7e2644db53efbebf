# The derivative's top keeps release 1.4's settings, but for its outline, the
# image SRAMs' arrangement and their clock.
source flow/bomet_tfm_power/settings.tcl

# OUTLINE
# The partitions keep release 1.4's outline and corners. The spine and the
# north band grow until the four 1024x64 SRAMs fit and the die keeps to
# 1.25 to 1.35:1 within 8 mm2.
set image_arrangement flank           ;# column: facing pairs stacked; flank: see below; row: all turned, side by side
set image_column_side east           ;# centre, or flush with the east partitions to leave one wide logic column
if {[info exists ::env(IMAGE_ARRANGEMENT)]} {
  lassign [split $::env(IMAGE_ARRANGEMENT) -] image_arrangement side
  if {$side ne ""} {
    set image_column_side $side
  }
}
switch -- $image_arrangement {
  column {
    set spine_width 1500.48
    set north_band 253.56
    set image_channel 72.0
    set image_back_gap 20.0
    # The north band holds the register file and readout beside the stack,
    # so the strip above it narrows, and the stack clears the ADC's capture
    # fence.
    set north_strip 50.0
  }
  flank {
    # The lower pair turned a quarter on either side of the ADC, pins facing
    # it, and the upper pair upright above the geometry band.
    set spine_width 1440.48
    set north_band 200.00
    set image_channel 80.0
    set image_back_gap 20.0
    set north_strip 60.0
  }
  row {
    set spine_width 1510.08
    set north_band 243.56
    set image_channel 60.0           ;# between the pin edges of a pair, upright
    set image_back_gap 20.0
  }
  default {
    error "settings: image_arrangement is column, flank or row, not $image_arrangement"
  }
}

# CLOCK TREE
# The image SRAMs' clock pins lead their read registers by this much at the
# slow corner, for the 1024x64's longer read.
set image_clock_lead 0.75
set image_clock_buffer sg13g2_buf_4   ;# one at each image SRAM's clock pin

# PLACEMENT
set spare_pocket {60.0 15.12}        ;# um, kept free in each upright pair's channel for a spare group
