source flow/common/open.tcl
source flow/common/report.tcl

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$clock_tree_options

# CONSTRAINTS BEHIND THE TREE
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD REPAIR
# scan_en is freed so that shift paths along the chains get hold repair too.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
stage_timing_reports 4_cts
save_stage 4_cts
