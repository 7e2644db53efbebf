source flow/common/open.tcl
source flow/common/report.tcl

# LAYERS
# The tree's trunks keep to the two upper signal layers, whose resistance is a
# quarter of Metal2's.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]

# PARTITION DIODES
# The top's antenna check reads the gate and diffusion areas of the
# partition's pins but not the partition's own wiring behind them, so every
# net that crosses its edge gets a diode beside each partition input and
# beside each top gate that a partition output drives.
set diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "tfm_part"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set beside [list $iterm]
    } else {
      set beside {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend beside $load
        }
      }
    }
    foreach pin $beside {
      set inst [odb::dbInst_create $block $diode "partition_diode_$diodes"]
      [$inst findITerm A] connect $net
      set box [$pin getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr diodes
    }
  }
}
puts "groute: $diodes diodes beside the partitions' pins and the gates they drive"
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
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
set sram_clocks [get_pins -of_objects [get_cells u_img*.u_macro] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clocks
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
unset_clock_uncertainty -hold $sram_clocks
detailed_placement
global_route -end_incremental
check_placement

# REPORTS
stage_timing_reports 5_1_groute
save_stage 5_1_groute
