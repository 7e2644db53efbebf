source flow/common/open.tcl
source flow/common/report.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Snaps a length to the row grid above the core's lower edge.
proc on_rows {y} {
  set rows [expr {round(($y - $::core_margin_y) / 3.78)}]
  return [expr {$::core_margin_y + $rows * 3.78}]
}

proc on_sites {x} {
  return [expr {round($x / 0.48) * 0.48}]
}

# The partitions and the ADC reach the die's edge, beyond the rows, so the
# macros are placed in the database by the lower-left corner of their outline.
proc place_block {inst location orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round([lindex $location 0] * $::dbu)}] [expr {round([lindex $location 1] * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] $orient at ([join [lmap value $location {format %.2f $value}] {, }])"
}

# MACROS BY KIND
set partitions {}
set images {}
set adc ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch -glob -- [$master getName] {
    tfm_part {
      lappend partitions [list [$inst getName] $inst]
    }
    RM_IHPSG13_* {
      lappend images [list [$inst getName] $inst]
    }
    rxadc16 {
      set adc $inst
    }
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set images [lsort -dictionary -index 0 $images]
if {[llength $partitions] != 4 || [llength $images] != 4 || $adc eq ""} {
  error "floorplan: expected four partitions, four image SRAMs and the ADC"
}
set part_width [microns [[[lindex $partitions 0 1] getMaster] getWidth]]
set part_height [microns [[[lindex $partitions 0 1] getMaster] getHeight]]

# OUTLINE
set site_width 0.48
set row_height 3.78
set die_width [expr {2 * $part_width + $spine_width}]
set die_height [expr {2 * $part_height + $pair_channel + $north_band}]
set core_sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin_y \
    [expr {$core_margin + $core_sites * $site_width}] [expr {$core_margin_y + $core_rows * $row_height}]]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2, %.3f:1" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
# As in release 1.4: one per corner below the north band, each turned so
# that its pin edge faces the spine.
set spine_left $part_width
set spine_right [expr {$die_width - $part_width}]
set upper [expr {$part_height + $pair_channel}]
foreach entry $partitions location [list [list 0 0] [list 0 $upper] [list $spine_right $upper] [list $spine_right 0]] \
    orient {R0 MX R180 MY} {
  place_block [lindex $entry 1] $location $orient
}
foreach x [list 0 $spine_right] {
  create_blockage -region [list $x $part_height [expr {$x + $part_width}] $upper]
}

# ADC
# Centred on the south edge and abutting it, with a ring of placement blockage.
set adc_width [microns [[$adc getMaster] getWidth]]
set adc_height [microns [[$adc getMaster] getHeight]]
set adc_x [on_sites [expr {($die_width - $adc_width) / 2}]]
place_block $adc [list $adc_x 0] R0
create_blockage -region [list [expr {$adc_x - $adc_ring}] 0 \
  [expr {$adc_x + $adc_width + $adc_ring}] [expr {$adc_height + $adc_ring}]]

# IMAGE SRAMS
set image_width [microns [[[lindex $images 0 1] getMaster] getWidth]]
set image_height [microns [[[lindex $images 0 1] getMaster] getHeight]]
set image_top [expr {$die_height - $core_margin_y - $north_strip}]
if {$image_arrangement eq "column"} {
  # Two facing pairs stacked under the north strip, each lower SRAM mirrored
  # so that its pin edge looks up into the pair's channel. Flush with the east
  # partitions, the stack leaves the logic one wide column to the west.
  if {$image_column_side eq "east"} {
    set image_x [on_sites [expr {$spine_right - $macro_halo - $image_width}]]
  } else {
    set image_x [on_sites [expr {($die_width - $image_width) / 2}]]
  }
  set stack [expr {4 * $image_height + 2 * $image_channel + $image_back_gap}]
  set y [on_rows [expr {$image_top - $stack}]]
  foreach entry $images orient {MX R0 MX R0} gap [list $image_channel $image_back_gap $image_channel 0] {
    place_block [lindex $entry 1] [list $image_x $y] $orient
    set y [on_rows [expr {$y + $image_height + $gap}]]
  }
} elseif {$image_arrangement eq "flank"} {
  # The first two turned a quarter on the south edge, one on either side of
  # the ADC with its pins facing the ADC, and the other two an upright facing
  # pair under the north strip.
  set west_x [on_sites [expr {$spine_left + $macro_halo}]]
  set east_x [on_sites [expr {$spine_right - $macro_halo - $image_height}]]
  place_block [lindex $images 0 1] [list $west_x $core_margin_y] R90
  place_block [lindex $images 1 1] [list $east_x $core_margin_y] R270
  set image_x [on_sites [expr {($die_width - $image_width) / 2}]]
  set y [on_rows [expr {$image_top - 2 * $image_height - $image_channel}]]
  place_block [lindex $images 2 1] [list $image_x $y] MX
  set y [on_rows [expr {$y + $image_height + $image_channel}]]
  place_block [lindex $images 3 1] [list $image_x $y] R0
} else {
  # Turned a quarter, side by side under the north strip: in each pair the
  # west SRAM's pins face east and the east one's west, into an upright
  # channel.
  set row [expr {4 * $image_height + 2 * $image_channel + $image_back_gap}]
  set x [on_sites [expr {($die_width - $row) / 2}]]
  set y [on_rows [expr {$image_top - $image_width}]]
  foreach entry $images orient {R90 R270 R90 R270} gap [list $image_channel $image_back_gap $image_channel 0] {
    place_block [lindex $entry 1] [list $x $y] $orient
    set x [on_sites [expr {$x + $image_height + $gap}]]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/bomet_tfm/pins.tcl

# SCAN
scan_replace_flops $scan_enable $scan_exclude

save_stage 1_floorplan
