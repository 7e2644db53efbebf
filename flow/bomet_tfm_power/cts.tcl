source flow/bomet_tfm/cts.tcl

# CLOCK FANOUT
# An image SRAM's clock pin, moved one level up the tree, can leave the net
# above its old leaf with more loads than the kit's fanout limit of eight. A
# clock gate on such a net then moves to the sibling net of the same level
# with the fewest loads, at about the same clock arrival, or else below a
# buffer of the net, one buffer delay later.
set fanout_limit 8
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
estimate_parasitics -placement
stage_timing_reports 4_cts
save_stage 4_cts
