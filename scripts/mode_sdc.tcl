# DESIGN
# ACTION=write reads the final database and the mode's constraints and writes
# them out as the timer holds them. ACTION=read links the written netlist
# alone and reads the written constraints, as chip integration will.
set action $::env(ACTION)
set corners {slow fast}
if {$action eq "write"} {
  read_db $::env(IN_DB)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
if {$action eq "read"} {
  read_verilog $::env(NETLIST)
  link_design bomet_tfm
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# CONSTRAINTS
# The port budgets pick their reference register from the extracted clock
# tree, so the parasitics are read first.
puts "sdc: begin"
if {$action eq "write"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(SDC_OUT)
} else {
  read_sdc $::env(SDC)
}
puts "sdc: end"

# SUMMARY
set summary [open $::env(SUMMARY) w]
puts $summary "action $action"
puts $summary [format "setup_wns_slow %.4f" [worst_slack -max -corner slow]]
puts $summary [format "hold_wns_fast %.4f" [worst_slack -min -corner fast]]
puts $summary "clocks [llength [all_clocks]]"
with_output_to_variable text {check_setup -verbose}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
puts $summary "unconstrained $unconstrained"
puts $summary "end"
close $summary
