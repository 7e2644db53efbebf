source flow/common/open.tcl
source flow/common/report.tcl
source flow/scan.tcl

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

# SCAN CHAINS
scan_stitch_chains $scan_enable $scan_input $scan_output $scan_chains $scan_band

# PINS
# The pins are placed again against the cells, still within the north third
# of the east edge.
source flow/tfm_part/pins.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# ELECTRICAL REPAIR
# The functional constraints hold scan_en at 0, which hides its load from
# repair. It is freed here so that it gets a buffer tree like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $results/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.rpt

save_stage 3_place
