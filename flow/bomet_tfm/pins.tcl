# ANALOG INPUTS
# Each ain pin lies on the south edge exactly under the ADC pin that it feeds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxadc16"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match AIN* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    foreach port [$net getBTerms] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {double([$box dx]) / $dbu}]
      set height [expr {double([$box dy]) / $dbu}]
      place_pin -pin_name [$port getName] -layer Metal4 -location [list $x [expr {$height / 2}]] \
        -pin_size [list $width $height]
      lappend placed [$port getName]
    }
  }
}

# NORTH EDGE
# Every other signal pin lies on the north edge over the spine.
set north_ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $placed} {
    lappend north_ports [$port getName]
  }
}
set die [$block getDieArea]
set spine_low 0.0
set spine_high [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfm_part"} {
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
      set spine_low [expr {max($spine_low, double([$box xMax]) / $dbu)}]
    } else {
      set spine_high [expr {min($spine_high, double([$box xMin]) / $dbu)}]
    }
  }
}
set north_low [expr {$spine_low + $macro_halo}]
set north_high [expr {$spine_high - $macro_halo}]
set_io_pin_constraint -region top:$north_low-$north_high -pin_names $north_ports
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
puts "pins: [llength $placed] under the ADC, [llength $north_ports] on the north edge"
