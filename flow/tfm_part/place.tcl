source flow/common/open.tcl
source flow/common/report.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# CHANNELS
# The first placement holds the filters and the lower pair's wrappers to the
# lower channel and every other cell to the upper one, next to the pins, each
# with the pin column beside it. Only the filters' writes, the read addresses
# and the lower pair's words then cross between the channels, through the
# column. Left free, the placer at times swapped the two halves and sent
# twice as many nets through the column, which then failed global routing.
proc hold_to_region {name boxes members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $members {
    $region addInst $inst
  }
  puts "place: [llength $members] cells held to the $name channel"
  return $region
}

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box yMin] [$box yMax] [$box xMax] "[lindex [split [$inst getName] .] 0].*"]
  }
}
set srams [lsort -integer -index 0 $srams]
set column_left [expr {[lindex $srams 0 2] + $halo}]
set gap_middle [expr {([lindex $srams 1 1] + [lindex $srams 2 0]) / 2}]
lassign [lmap sram $srams {expr {[lindex $sram 0] - $halo}}] - lower_channel_top - upper_channel_top
lassign [lmap sram $srams {expr {[lindex $sram 1] + $halo}}] lower_channel_bottom - upper_channel_bottom -

set lower_patterns [concat $lower_channel_units [lindex $srams 0 3] [lindex $srams 1 3]]
set lower_members {}
set upper_members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set lower 0
  foreach pattern $lower_patterns {
    if {[string match $pattern [$inst getName]]} {
      set lower 1
      break
    }
  }
  if {$lower} {
    lappend lower_members $inst
  } else {
    lappend upper_members $inst
  }
}
set regions [list \
  [hold_to_region lower [list \
    [list [$core xMin] $lower_channel_bottom [$core xMax] $lower_channel_top] \
    [list $column_left [$core yMin] [$core xMax] $lower_channel_bottom] \
    [list $column_left $lower_channel_top [$core xMax] $gap_middle]] $lower_members] \
  [hold_to_region upper [list \
    [list [$core xMin] $upper_channel_bottom [$core xMax] $upper_channel_top] \
    [list $column_left $gap_middle [$core xMax] $upper_channel_bottom] \
    [list $column_left $upper_channel_top [$core xMax] [$core yMax]]] $upper_members]]

# FIRST PLACEMENT
global_placement -skip_io -density $place_density
foreach region $regions {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
scan_stitch_chains $scan_enable $scan_input $scan_output $scan_chains $scan_band

# PINS
# The pins are placed again against the cells, still within the north third
# of the east edge.
source flow/tfm_part/pins.tcl

# PORT BUFFERS
# Every port that switches meets a buffer, so the top sees one drive and one
# load at each pin whatever logic lies behind it.
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, so scan_en gets its
# buffer here.
set enable_net [[[ord::get_db_block] findBTerm $scan_enable] getNet]
insert_buffer -net [$enable_net getName] -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# TIMING-DRIVEN PLACEMENT
# It goes on from the first placement, so the halves stay in their channels.
global_placement -timing_driven -incremental -density $place_density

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
