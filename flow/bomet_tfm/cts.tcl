source flow/common/open.tcl
source flow/common/report.tcl

# LAYERS
# The tree's trunks keep to the two upper signal layers, whose resistance is a
# quarter of Metal2's.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# CLOCK TREE
# One tree from the north clk pin. The ADC's CLK pin and the partitions' clk
# pins are sinks whose insertion delays come from their timing views.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$clock_tree_options

# CONSTRAINTS BEHIND THE TREE
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
# scan_en is freed for the electrical repair, so that its tree is kept.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD REPAIR
# scan_en is freed so that shift paths along the chains get hold repair too.
# The image SRAMs' clock pins get extra hold uncertainty for the repair alone.
estimate_parasitics -placement
set sram_clocks [get_pins -of_objects [get_cells u_img*.u_macro] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clocks
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
unset_clock_uncertainty -hold $sram_clocks
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
stage_timing_reports 4_cts
save_stage 4_cts
