source flow/common/open.tcl
source flow/common/report.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# DETAILED ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
detailed_route -output_drc $results/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]

# ANTENNAS
check_antennas -report_file $results/5_2_route_antenna.rpt

# REPORTS
set parasitics extraction
route_report 5_2_route
save_stage 5_2_route
stage_timing_reports 5_2_route
