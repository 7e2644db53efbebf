# Every signal pin on the east edge, in its north third, on Metal3 and Metal5.
set signal_ports {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$port getName]
  }
}
set die [[ord::get_db_block] getDieArea]
set die_top [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pin_low [expr {$die_top * [lindex $pin_span 0]}]
set pin_high [expr {$die_top * [lindex $pin_span 1] - $core_margin_y}]
set_io_pin_constraint -region $pin_edge:$pin_low-$pin_high -pin_names $signal_ports
place_pins -hor_layers $pin_layers -ver_layers Metal4 \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
