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

# IMAGE SRAM CLOCKS
# The 1024x64's read takes up to 7.6 ns at the slow corner, so each image
# SRAM is clocked image_clock_lead ahead of the earliest of its read
# registers. A buffer of its own at the SRAM's clock pin climbs the tree from
# the SRAM's leaf net, one level of the same polarity at a time, until the
# pin's clock arrives that early, and takes the first such net with room
# under the fanout limit. The buffer keeps the pin's slew within the SRAM's
# table over the longer wire. A leaf buffer left with no load goes.
set block [ord::get_db_block]
set images {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend images $inst
  }
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Repair may have put buffers between a DOUT pin and its register.
proc read_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[read_registers [$term getNet]]
        }
      }
    }
  }
  return $found
}

proc pin_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

set fanout_limit 8
set buffer_master [[ord::get_db] findMaster $image_clock_buffer]
foreach inst $images {
  set pin [$inst findITerm A_CLK]
  set leaf_net [$pin getNet]
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend registers {*}[read_registers $net]
  }
  if {![llength $registers]} {
    error "cts: no read register found behind [$inst getName]"
  }
  set earliest [tcl::mathfunc::min {*}[lmap flop $registers {pin_arrival $flop CLK}]]
  set target [expr {$earliest - $image_clock_lead}]

  # The buffer stands at the pin and drives it alone.
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block ${name}_clock]
  $pin disconnect
  $pin connect $pin_net
  [$buffer findITerm X] connect $pin_net
  set buffer_input [$buffer findITerm A]
  $buffer_input connect $leaf_net

  set net $leaf_net
  set inverted 0
  while {1} {
    estimate_parasitics -placement
    if {$net ne $leaf_net && [pin_arrival $inst A_CLK] <= $target} {
      break
    }
    set driver [clock_driver $net]
    if {$driver eq "" || [clock_input [$driver getInst]] eq ""} {
      error "cts: [$inst getName] reaches the clock's root at [format %.3f [pin_arrival $inst A_CLK]] ns, above its target of [format %.3f $target] ns"
    }
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [clock_input [$driver getInst]]
    if {$inverted || [load_count $net] >= $fanout_limit} {
      continue
    }
    $buffer_input disconnect
    $buffer_input connect $net
  }
  puts [format "cts: %s A_CLK by %s from %s at %.3f ns, read registers from %.3f ns, %.3f ns ahead" [$inst getName] \
    [$buffer getName] [$net getName] [pin_arrival $inst A_CLK] $earliest [expr {$earliest - [pin_arrival $inst A_CLK]}]]
  if {[load_count $leaf_net] == 0} {
    set leaf [[clock_driver $leaf_net] getInst]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
detailed_placement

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

# CLOCK FANOUT
# An image SRAM's clock pin, moved one level up the tree, can leave the net
# above its old leaf with more loads than the kit's fanout limit of eight. A
# clock gate on such a net then moves to the sibling net of the same level
# with the fewest loads, at about the same clock arrival, or else below a
# buffer of the net, one buffer delay later.
set moved_gates 0

proc clock_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  while {[llength [clock_loads $net]] > $fanout_limit} {
    set gate ""
    foreach iterm [clock_loads $net] {
      if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set gate $iterm
        break
      }
    }
    set driver [driver_of $net]
    set parent ""
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set parent [$iterm getNet]
        }
      }
    }
    set receiver ""
    set fewest $fanout_limit
    if {$parent ne ""} {
      foreach iterm [clock_loads $parent] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          continue
        }
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set count [llength [clock_loads [$term getNet]]]
            if {$count < $fewest && [string match *inv* [[$inst getMaster] getName]] == [string match *inv* [[$driver getMaster] getName]]} {
              set fewest $count
              set receiver [$term getNet]
            }
          }
        }
      }
    }
    # Else a buffer that the net itself drives, one buffer delay later.
    if {$receiver eq ""} {
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          continue
        }
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set count [llength [clock_loads [$term getNet]]]
            if {$count < $fewest} {
              set fewest $count
              set receiver [$term getNet]
            }
          }
        }
      }
    }
    if {$gate eq "" || $receiver eq ""} {
      error "cts: [$net getName] drives [llength [clock_loads $net]] loads, and no clock gate on it can move"
    }
    $gate disconnect
    $gate connect $receiver
    puts "cts: [[$gate getInst] getName] from [$net getName] to [$receiver getName]"
    incr moved_gates
  }
}
puts "cts: $moved_gates clock gates moved for the fanout limit"

# REPORTS
estimate_parasitics -placement
stage_timing_reports 4_cts
save_stage 4_cts
