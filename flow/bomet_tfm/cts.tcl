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

# IMAGE SRAM CLOCKS
# An image SRAM's read leaves under 1 ns, so its clock must not come after its
# read registers'. The tree balances them to the same leaf level, which can
# leave an SRAM a few ps late, so each SRAM's clock pin moves from its leaf
# buffer's net to the net that feeds that buffer, one buffer delay earlier. A
# leaf buffer left with no load goes.
set block [ord::get_db_block]
set images {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend images $inst
  }
}
foreach inst $images {
  set pin [$inst findITerm A_CLK]
  set leaf_net [$pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set parent_net ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent_net [$iterm getNet]
    }
  }
  if {$parent_net eq ""} {
    error "cts: no net feeds [$leaf getName], the leaf buffer of [$inst getName]"
  }
  $pin disconnect
  $pin connect $parent_net
  puts "cts: [$inst getName] A_CLK from [$leaf_net getName] to [$parent_net getName]"
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}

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
