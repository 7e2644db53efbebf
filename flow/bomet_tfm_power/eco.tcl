source flow/bomet_tfm/eco.tcl

# LAST HOLD MISSES
# The repair rounds can leave a few hold misses at the image SRAMs' address
# pins, whose registers are clocked a gate delay ahead of release 1.3's. Each
# endpoint still under the floor at the fast corner gets a delay cell in front
# of it, and the touched nets are routed again.
set hold_delay_cell sg13g2_dlygate4sd3_1
set hold_cells 0
foreach round {1 2 3} {
  stage_parasitics
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_floor -group_path_count 100 \
      -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  if {![llength $pins]} {
    break
  }
  global_route -start_incremental
  foreach pin $pins {
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -buffer_name hold_delay -net_name hold_delay_net
    incr hold_cells
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  route_eco
}
puts "eco: $hold_cells delay cells in front of the last hold misses"
check_antennas -report_file $results/5_3_eco_antenna.rpt
route_report 5_3_eco
save_stage 5_3_eco
stage_timing_reports 5_3_eco
