source flow/common/open.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_$corner)
}
set block [ord::get_db_block]

# ENDPOINTS
# On a layout, before or after the change: the slack at each register that
# the change reaches, and at the read data registers, whose paths are the
# tightest of the top.
if {$::env(MODE) eq "layout"} {
  set endpoints [list {u_acq.strobe$_DFF_PP0_/D} {u_regs.reg_rdata[0]$_DFF_PP0_/D} {u_regs.reg_rdata[2]$_DFF_PP0_/D} \
    spare_g47_flop_0/D]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend endpoints "u_regs.read_data\[$bit\]\$_DFFE_PP0P_/D"
  }
  puts [format "%-40s %9s %9s" endpoint setup hold]
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      puts [format "%-40s %9s %9s" $endpoint - -]
      continue
    }
    puts [format "%-40s %9.3f %9.3f" $endpoint [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  exit
}

# THE PLAN'S PATHS
# Each new path of the plan: the base pins where it starts, the base pin where
# it ends, and the spare stages between them. The hold register stands for a
# sink of its clock leaf, clknet_leaf_271_clk.
set leaf_sink ""
foreach iterm [[$block findNet clknet_leaf_271_clk] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set leaf_sink [[$iterm getInst] getName]
    break
  }
}
set hold_d "$leaf_sink/D"
set hold_q "$leaf_sink/Q"
set paths [list \
  "fire to the strobe register" {net20814} {u_acq.strobe$_DFF_PP0_/D} 2 \
  "fire_hold to the strobe register" [list HOLD] {u_acq.strobe$_DFF_PP0_/D} 1 \
  "write cycle and CTRL address to fire_hold" {_4032_ eco_net_010 eco_tap_pending_X net4289} $hold_d 4 \
  "data bit 2 to fire_hold" {net3664} $hold_d 2 \
  "ID address to read data bit 0" {eco_net_010 u_regs._01863_} {u_regs._07877_/B_N} 2 \
  "read data bit 0 to its port register gate" {u_regs.read_data[0]} {u_regs._07877_/B_N} 1 \
  "fire_hold and CTRL address to read data bit 2" [list HOLD _4032_ eco_net_010] {u_regs._07879_/B_N} 6 \
  "read data bit 2 to its port register gate" {u_regs.read_data[2]} {u_regs._07879_/B_N} 2 \
]

# The pin that drives a net; HOLD stands for a register on the hold
# register's clock leaf.
proc driver_pin {name} {
  if {$name eq "HOLD"} {
    return [get_pins $::hold_q]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "plan timing: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "plan timing: $name has no driver"
}

# Slack before routing: the base's required time less the latest arrival and
# the reach budget of each spare stage.
set budget $::env(STAGE_BUDGET)
puts [format "%-46s %9s %9s %7s %9s" path arrival required stages slack]
foreach {name sources sink stages} $paths {
  set arrival 0.0
  foreach source $sources {
    set arrival [expr {max($arrival, [get_property [driver_pin $source] arrival_max])}]
  }
  set required [get_property [get_pins $sink] required_max]
  puts [format "%-46s %9.3f %9.3f %7d %9.3f" $name $arrival $required $stages \
    [expr {$required - $arrival - $stages * $budget}]]
}

# THE CLOCK LEAF
# The hold register's clock arrives with the leaf's other sinks, plus its own
# branch; the strobe register's leaf is given for the hold check between them.
foreach corner {slow fast} {
  foreach leaf {clknet_leaf_271_clk clknet_leaf_255_clk} {
    set arrivals {}
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        lappend arrivals [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
      }
    }
    puts [format "clock arrival, %s corner, %s: %.3f to %.3f ns" $corner $leaf \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
