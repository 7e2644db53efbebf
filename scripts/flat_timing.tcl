# LIBRARIES
# One corner a session. The partition's own timing view is not read, so its
# instances link to the partition netlist.
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bomet_tfm
set partitions [lsort [lmap cell [get_cells -filter "ref_name == tfm_part" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  error "flat: [llength $partitions] partition instances, expected 4"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PART_SPEF)
}

# CONSTRAINTS
# The clock is propagated once a tree is built; a placed layout has none, so
# its clock stays ideal.
set ::clock_tree_built $::env(CLOCK_TREE)
set step $::env(STEP)
if {$step eq "timing"} {
  set record [open $::env(REFERENCE)]
  set reference [string trim [read $record]]
  close $record
  if {$reference ne "none"} {
    set ::port_reference_pin [lindex [split $reference] 0]
  }
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT REFERENCE
# Sign-off times the top with the partitions as blocks, so the port budgets
# count from the top's own registers alone. The first session of each mode and
# corner finds the register nearest their mean arrival, and the second reads
# the constraints once with it, because OpenSTA can crash after an input delay
# with a reference pin is deleted, as a second reading would do. Macros have no
# sequential function in their Liberty views, which leaves them out as
# sign-off's block test does.
if {$step eq "reference"} {
  set record [open $::env(REFERENCE) w]
  if {!$::clock_tree_built} {
    puts $record none
    close $record
    exit
  }
  set sequential {}
  set top {}
  set all {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {![dict exists $sequential $master]} {
      set library_cell [get_lib_cells -of_objects $cell]
      dict set sequential $master [expr {[get_property $library_cell is_sequential] && ![get_property $library_cell is_clock_gate]}]
    }
    if {![dict get $sequential $master]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set name [get_full_name $pin]
    dict set all $name [expr {($early + $late) / 2}]
    if {[lindex [split $name /] 0] ni $partitions} {
      dict set top $name [dict get $all $name]
    }
  }
  if {![dict size $top]} {
    error "flat: no register of the top has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
  set flat_mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {name time} $top { list [expr {abs($time - $mean)}] $name }]]]
  puts $record [format "%s top %.4f %d all %.4f %d" [lindex $ranked 0 1] $mean [dict size $top] $flat_mean [dict size $all]]
  close $record
  exit
}

# SUMMARY
set summary [open $::env(SUMMARY) w]
foreach {level spef} [list top $::env(TOP_SPEF) partition $::env(PART_SPEF)] {
  set record [open [regsub {_(slow|fast)\.spef$} $spef {.parasitics}]]
  puts $summary "$mode $corner parasitics $level [string trim [read $record]]"
  close $record
}
# An output pin on no net (a spare's) has nothing to annotate and is counted
# apart; every listed driver must be one or the other.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated unknown
set open_outputs 0
if {[regexp {(\d+) unannotated drivers} $annotation -> listed]} {
  set unannotated 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && ![llength [get_nets -quiet -of_objects $pin]]} {
        incr open_outputs
      } else {
        incr unannotated
      }
    }
  }
  if {$unannotated + $open_outputs != $listed} {
    set unannotated unknown
  }
}
puts $summary "$mode $corner unannotated $unannotated open $open_outputs"
puts $summary "$mode $corner clock [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $summary "$mode $corner reference $reference"
write_sdc [file rootname $::env(SUMMARY)].sdc
set record [open [file rootname $::env(SUMMARY)].sdc]
set applied [lsort -unique [lmap {line pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $record]] { set pin }]]
close $record
puts $summary "$mode $corner applied [llength $applied] [join $applied]"
foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  puts $summary [format "%s %s %s wns %.4f tns %.4f" $mode $corner $check [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# PATHS ACROSS THE BOUNDARY
# Every port pin of a partition instance, so that paths into, out of and
# through the partitions are reported.
set boundary [get_pins -hierarchical -filter "direction != internal" [lmap instance $partitions { string cat $instance /* }]]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 -sort_by_slack]
  foreach path $paths {
    puts $summary [format "%s %s %s crossing %.4f %s %s" $mode $corner $check [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# ADC INTERFACE
set adc [get_pins -quiet u_adc/*]
if {[llength $adc] == 0} {
  puts $summary "$mode $corner missing u_adc"
}
foreach {check delay} {setup max hold min} {
  if {[llength $adc] == 0} {
    break
  }
  foreach path [find_timing_paths -through $adc -path_delay $delay -group_path_count 3 -sort_by_slack] {
    puts $summary [format "%s %s %s adc %.4f %s %s" $mode $corner $check [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
close $summary

# REPORTS
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {slew cap input_pins} -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
