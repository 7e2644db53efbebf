# DESIGN
# MODEL=view links a shell that holds the top's timing view alone, and
# MODEL=flat links both levels' netlists with their parasitics, as the flat
# timing check does. One corner a session.
set model $::env(MODEL)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {$model eq "view"} {
  set shell $::env(SHELL_NETLIST)
  set source [open $::env(TOP_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $source
  if {![llength $names]} {
    error "port timing: no port declarations in $::env(TOP_NETLIST)"
  }
  set target [open $shell w]
  puts $target "module bomet_tfm_view ([join $names {, }]);"
  puts $target [join $declarations "\n"]
  puts $target "  bomet_tfm u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $target "endmodule"
  close $target
  read_verilog $shell
  link_design bomet_tfm_view
} else {
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design bomet_tfm
  set partitions [lmap cell [get_cells -filter "ref_name == tfm_part" *] { get_full_name $cell }]
  if {[llength $partitions] != 4} {
    error "port timing: [llength $partitions] partition instances, expected 4"
  }
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }
}

# CONSTRAINTS
# The mode's constraints as the views were written from them, derates
# included, then port delays of 0 ns against the clock at its port and no
# uncertainty. The clock is read as before the tree, so that no port delay
# takes a reference pin, and propagated after.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set inputs [get_ports -quiet {reg_req reg_we reg_addr* reg_wdata* fire img_ready}]
set outputs [get_ports -quiet {reg_ack reg_rdata* img_valid img_last img_data*}]
if {![llength $inputs] || ![llength $outputs]} {
  error "port timing: the register port, strobe or image stream is missing"
}
set_input_delay 0.0 -clock $clock $inputs
set_output_delay 0.0 -clock $clock $outputs

# FIGURES
# An input's setup is the period less its setup slack, and its hold the
# negative of its hold slack. An output's late delay is the period less its
# setup slack, and its early delay its hold slack.
set report [open $::env(OUT) w]
puts $report "corner $corner"
puts $report "model $model"
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -${edge}_from $port -path_delay $delay -sort_by_slack]
      if {![llength $paths]} {
        puts $report "$name $check $edge none"
        continue
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      set figure [expr {$check eq "setup" ? $period - $slack : -$slack}]
      puts $report [format "%s %s %s %.5f" $name $check $edge $figure]
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check delay} {late max early min} {
      set paths [find_timing_paths -${edge}_to $port -path_delay $delay -sort_by_slack]
      if {![llength $paths]} {
        puts $report "$name $check $edge none"
        continue
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      set figure [expr {$check eq "late" ? $period - $slack : $slack}]
      puts $report [format "%s %s %s %.5f" $name $check $edge $figure]
    }
  }
}
puts $report "end"
close $report
