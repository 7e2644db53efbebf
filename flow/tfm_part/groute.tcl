source flow/common/open.tcl
source flow/common/report.tcl

set block [ord::get_db_block]

# PIN DIODES
# The top's wires end on the input pins, and the top's checks see only the
# abstract, so every input gets a diode of its own beside its pin.
set diode [[ord::get_db] findMaster $diode_master]
set core [$block getCoreArea]
set diodes 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} "diode_[$port getName]" _]
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  set box [$port getBBox]
  $inst setLocation [expr {[$core xMax] - [$diode getWidth]}] [expr {min([$box yMin], [$core yMax] - [$diode getHeight])}]
  $inst setPlacementStatus PLACED
  incr diodes
}
puts "groute: $diodes pin diodes"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/5_1_groute_congestion.rpt

# ANTENNAS
repair_antennas $diode_master -ratio_margin $antenna_margin

# REPAIR ON GLOBAL ROUTES
set parasitics global_routing
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental
check_placement

# REPORTS
stage_timing_reports 5_1_groute
save_stage 5_1_groute
