source flow/common/open.tcl
source flow/common/report.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# REPAIR ON EXTRACTED WIRES
# The last misses are mended on the routed layout, with each corner's
# capacitance as sign-off reads it, and only the touched nets routed again.
# Further rounds mend what the last round's new wires moved.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set parasitics extraction
# Gates left driving long routed wires at slews of 1 to 2 ns cost the register
# port's read path up to 1.8 ns a stage, within the kit's 2.5 ns limit, so the
# repair keeps 60% of that limit in hand.
set eco_slew_margin 60
set sram_clocks [get_pins -of_objects [get_cells u_img*.u_macro] -filter "name == A_CLK"]

# ROUTING A ROUND
# The incremental route can circle for many iterations round a few markers
# where wires crowd past an image SRAM's corner. It stops after a set number,
# and the nets in the markers left lose their wires and are routed again
# from new guides, up to twice.
set eco_route_iterations 30
proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set names $name 1
      }
    }
  }
  close $file
  return [dict keys $names]
}

proc route_eco {} {
  set block [ord::get_db_block]
  set report $::results/5_3_eco_drc.rpt
  set layers [list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end]]
  detailed_route -output_drc $report -droute_end_iter $::eco_route_iterations {*}$layers
  foreach pass {1 2} {
    set names [marker_nets $report]
    if {![llength $names]} {
      break
    }
    global_route -start_incremental
    set torn 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr torn
      }
    }
    global_route -end_incremental
    puts "eco: pass $pass routes $torn of [llength $names] nets in markers again"
    detailed_route -output_drc $report -droute_end_iter $::eco_route_iterations {*}$layers
  }
}

# ROUNDS
# The rounds end once setup, hold and slew are met together. A hold repair
# can leave a delay cell driving a long wire, so each round mends slew after
# it, and the next round mends hold again. Sign-off's extraction reads hold
# about 20 ps below the flow's, so hold ends with a floor in hand.
set eco_hold_floor 0.03
foreach round {1 2 3 4} {
  stage_parasitics
  if {$round > 1 && [worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= $eco_hold_floor
      && [sta::max_slew_violation_count] == 0} {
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
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports $scan_enable]
  unset_clock_uncertainty -hold $sram_clocks
  detailed_placement
  check_placement
  global_route -end_incremental
  route_eco
}
check_antennas -report_file $results/5_3_eco_antenna.rpt

# REPORTS
route_report 5_3_eco
save_stage 5_3_eco
stage_timing_reports 5_3_eco
