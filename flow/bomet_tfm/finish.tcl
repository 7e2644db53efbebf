source flow/common/open.tcl
source flow/common/report.tcl

# FILL
# Plain fillers only: the kit's decap cells break rule M1.b.
filler_placement $fill_masters
global_connect
check_placement

# ANALOG INPUT WIRES
# Each ain port lies on the ADC pin that it feeds through routing, so the
# router leaves the net alone, but the net then has no wire to extract, and
# with port and pin on one shape the extractor stops (ODB-0420). Each port
# moves 1 um east along the edge, still under the macro in the strip that its
# Metal4 obstruction leaves free, and a Metal4 wire joins it to its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set analog_wires 0
foreach iterm [[$block findInst u_adc] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match AIN* [[$iterm getMTerm] getName]]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {round(1.0 * $dbu)}]
  foreach port [$net getBTerms] {
    place_pin -pin_name [$port getName] -layer Metal4 \
      -location [list [expr {double($x + $shift) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $metal4 ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + $shift}] $y
  $encoder end
  incr analog_wires
}
puts "finish: $analog_wires analog input wires"

# REPORTS
set parasitics extraction
route_report 6_final 5_3_eco
save_stage 6_final
stage_timing_reports 6_final
