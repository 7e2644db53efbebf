source flow/common/open.tcl
source flow/common/report.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# REPAIR ON EXTRACTED WIRES
# The last misses are mended on the routed layout, with each corner's
# capacitance as sign-off reads it, and only the touched nets routed again.
# Further rounds, up to three, mend what the last round's new wires moved,
# until setup and hold are met on the extracted wires.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set parasitics extraction
# Gates left driving long routed wires at slews of 1 to 2 ns cost the register
# port's read path up to 1.8 ns a stage, within the kit's 2.5 ns limit, so the
# repair keeps 60% of that limit in hand.
set eco_slew_margin 60
set sram_clocks [get_pins -of_objects [get_cells u_img*.u_macro] -filter "name == A_CLK"]
foreach round {1 2 3} {
  stage_parasitics
  if {$round > 1 && [worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0} {
    break
  }
  global_route -start_incremental
  unset_case_analysis [get_ports $scan_enable]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin $eco_setup_margin
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $eco_hold_margin}] $sram_clocks
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports $scan_enable]
  unset_clock_uncertainty -hold $sram_clocks
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $results/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
}
check_antennas -report_file $results/5_3_eco_antenna.rpt

# REPORTS
route_report 5_3_eco
save_stage 5_3_eco
stage_timing_reports 5_3_eco
