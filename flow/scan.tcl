# SCAN TWINS
# A clock gate's twin has a test enable, which opens it in shift mode so that
# the registers behind it shift.
proc scan_twin {master} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $master -> q drive]} {
    return sg13g2_sdfrbp${q}_$drive
  }
  if {$master eq "sg13g2_lgcp_1"} {
    return sg13g2_slgcp_1
  }
  return ""
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# REPLACE
# Every flop and clock gate but the excluded ones becomes its scan twin after
# the floorplan, with its enable on the scan_en port.
proc scan_replace_flops {enable_port exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block $enable_port]
  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name $exclude]} {
      lappend kept $name
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops and clock gates replaced, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "scan: kept $name"
  }
  return $replaced
}

# A buffer or tie cell that drives nothing any more is removed, back to the
# first net that still has a load.
proc scan_drop_dead_drivers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|tielo|tiehi)} [[$inst getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# STITCH
# Flops are ordered along a serpentine of horizontal bands from the south,
# then cut into chains of equal length, so each chain covers one stretch of
# the core.
proc scan_stitch_chains {enable_port in_port out_port chains band} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {round($band * $dbu)}]

  set flops {}
  foreach iterm [$enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {($y - [$core yMin]) / $band_dbu}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set total [llength $flops]
  set count [llength $chains]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set end [expr {($total * ($index + 1)) / $count}]
    set previous [scan_port_net $block "$in_port\[$chain\]"]
    foreach entry [lrange $flops $start [expr {$end - 1}]] {
      set inst [lindex $entry 2]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $q connect $previous
      }
    }
    set port [$block findBTerm "$out_port\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      scan_drop_dead_drivers $old
    }
    $port connect $previous
    puts "scan: chain $chain has [expr {$end - $start}] flops"
    set start $end
  }
  return $total
}
