source flow/common/open.tcl
source flow/common/report.tcl

# REPAIR ON EXTRACTED WIRES
# The last misses are mended on the routed layout, with each corner's
# capacitance as sign-off reads it, and only the touched nets routed again.
set parasitics extraction
stage_parasitics
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $results/5_3_eco_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
check_antennas -report_file $results/5_3_eco_antenna.rpt

# REPORTS
route_report 5_3_eco
save_stage 5_3_eco
stage_timing_reports 5_3_eco
