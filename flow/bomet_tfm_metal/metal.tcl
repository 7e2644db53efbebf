source flow/common/open.tcl
source flow/common/report.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set parasitics extraction

# BASE
# Every instance, fill included, and every net's wiring as release 1.2 left
# them, to hold the base layers and the kept masks to.
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

# A wire as its opcodes, to be written again exactly.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [lindex $::opcodes [$decoder next]]
    switch $op {
      END_DECODE { break }
      PATH { lappend ops [list PATH [$decoder getLayer] [$decoder getWireType]] }
      POINT { lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
      POINT_EXT { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      VIA { lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]] }
      TECH_VIA { lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
      RECT { lappend ops [list RECT {*}[$decoder getRect]] }
      ITERM { lappend ops [list ITERM [$decoder getITerm]] }
      BTERM { lappend ops [list BTERM [$decoder getBTerm]] }
      RULE { lappend ops [list RULE [$decoder getRule]] }
      default { error "metal: wire of [[$wire getNet] getName] has a $op path" }
    }
  }
  return $ops
}

# Paths, each from its PATH opcode to the next.
proc wire_paths {ops} {
  set paths {}
  foreach op $ops {
    if {[lindex $op 0] eq "PATH"} {
      lappend paths [list $op]
    } else {
      lset paths end [concat [lindex $paths end] [list $op]]
    }
  }
  return $paths
}

proc write_paths {net paths} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign [lindex $path 0] - layer type
    set rule [lsearch -inline -index 0 $path RULE]
    if {$rule ne ""} {
      $encoder newPath $layer $type [lindex $rule 1]
    } else {
      $encoder newPath $layer $type
    }
    foreach op [lrange $path 1 end] {
      switch [lindex $op 0] {
        POINT { $encoder addPoint [lindex $op 2] [lindex $op 3] }
        POINT_EXT { $encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4] }
        VIA { $encoder addVia [lindex $op 2] }
        TECH_VIA { $encoder addTechVia [lindex $op 2] }
        RECT { $encoder addRect {*}[lrange $op 1 4] }
        ITERM { $encoder addITerm [lindex $op 1] }
        BTERM { $encoder addBTerm [lindex $op 1] }
      }
    }
  }
  $encoder end
  return $wire
}

# Shapes of one path: layer name and box, vias by their layers.
proc path_shapes {path} {
  set shapes {}
  lassign [lindex $path 0] - layer
  set width [$layer getWidth]
  set rule [lsearch -inline -index 0 $path RULE]
  if {$rule ne ""} {
    set width [[lindex $rule 1] getWidth]
  }
  set half [expr {$width / 2}]
  set last ""
  foreach op [lrange $path 1 end] {
    switch [lindex $op 0] {
      POINT - POINT_EXT {
        set point [lrange $op 2 3]
        if {$last ne ""} {
          lassign $last x1 y1
          lassign $point x2 y2
          set ext [expr {[lindex $op 0] eq "POINT_EXT" ? [lindex $op 4] : $half}]
          lappend shapes [list [$layer getName] [expr {min($x1, $x2) - ($x1 == $x2 ? $half : $ext)}] \
            [expr {min($y1, $y2) - ($y1 == $y2 ? $half : $ext)}] [expr {max($x1, $x2) + ($x1 == $x2 ? $half : $ext)}] \
            [expr {max($y1, $y2) + ($y1 == $y2 ? $half : $ext)}]]
        }
        set last $point
      }
      RECT {
        lassign $last x y
        lassign [lrange $op 1 4] dx1 dy1 dx2 dy2
        lappend shapes [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      TECH_VIA - VIA {
        lassign $last x y
        foreach box [[lindex $op 2] getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [[lindex $op 2] getTopLayer]
      }
    }
  }
  return $shapes
}

proc boxes_touch {a b} {
  lassign $a - ax1 ay1 ax2 ay2
  lassign $b - bx1 by1 bx2 by2
  expr {[lindex $a 0] eq [lindex $b 0] && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc shapes_overlap {shapes others} {
  foreach a $shapes {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $others {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
        return 1
      }
    }
  }
  return 0
}

proc shapes_touch {shapes others} {
  foreach a $shapes {
    foreach b $others {
      if {[boxes_touch $a $b]} {
        return 1
      }
    }
  }
  return 0
}

# A pin's own shapes, placed as its cell is.
# Ends of a path that must meet other metal: both ends of a wire, and both
# layers of a via. A patch has none.
proc path_terminals {path} {
  set terminals {}
  set layer [lindex $path 0 1]
  set points {}
  foreach op [lrange $path 1 end] {
    switch [lindex $op 0] {
      POINT - POINT_EXT {
        lappend points [list $layer {*}[lrange $op 2 3]]
      }
      TECH_VIA - VIA {
        lassign [lindex $points end] - x y
        foreach box [[lindex $op 2] getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] eq "ROUTING"} {
            lappend terminals [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set layer [[lindex $op 2] getTopLayer]
        set points [lrange $points 0 end-1]
      }
    }
  }
  if {[llength $points] >= 2} {
    foreach point [list [lindex $points 0] [lindex $points end]] {
      lassign $point point_layer x y
      lappend terminals [list [$point_layer getName] $x $y $x $y]
    }
  }
  return $terminals
}

# The way into a pin: the paths on it and those that meet them on Metal1, but
# none that lies on one of the other pins given.
proc pin_access {pin_shapes alive shapes others} {
  set reached $pin_shapes
  set taken {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach i $alive {
      set own [lindex $shapes $i]
      if {$i in $taken || [shapes_overlap $own $others] || ![shapes_overlap [lsearch -all -inline -index 0 $own Metal1] $reached]} {
        continue
      }
      lappend taken $i
      lappend reached {*}[lsearch -all -inline -index 0 $own Metal1]
      set grown 1
    }
  }
  return $taken
}

# A plain wire of two points on a changed layer, as layer, direction, track
# and span; anything else gives nothing.
proc plain_wire {path} {
  if {[llength $path] != 3 || [lindex $path 1 0] ne "POINT" || [lindex $path 2 0] ne "POINT"} {
    return ""
  }
  set layer [lindex $path 0 1]
  if {[$layer getName] ni $::metal_layers} {
    return ""
  }
  lassign [lrange [lindex $path 1] 2 3] x1 y1
  lassign [lrange [lindex $path 2] 2 3] x2 y2
  if {$x1 == $x2} {
    return [list $layer V $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
  if {$y1 == $y2} {
    return [list $layer H $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
  return ""
}

# New wire laid over or against kept wire is merged with it on its track, and
# a kept wire that a new path meets part-way is split there, so that wires
# join at their ends. Kept wire away from the new paths stays as it was.
proc join_wires {kept branch} {
  set points {}
  foreach path $branch {
    lappend points {*}[path_points $path]
  }
  set tracks {}
  set result {}
  foreach path [concat $kept $branch] {
    set wire [plain_wire $path]
    if {$wire eq ""} {
      lappend result $path
      continue
    }
    lassign $wire layer direction track low high
    dict lappend tracks [list $layer $direction $track] [list $low $high [expr {$path in $branch}] $path]
  }
  dict for {key spans} $tracks {
    lassign $key layer direction track
    if {[llength [lsearch -all -index 2 $spans 1]]} {
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
          lset merged end 2 ""
        } else {
          lappend merged [list $low $high [lindex $span 3]]
        }
      }
    } else {
      set merged [lmap span $spans {list [lindex $span 0] [lindex $span 1] [lindex $span 3]}]
    }
    foreach span $merged {
      lassign $span low high original
      set cuts [list $low $high]
      foreach point $points {
        lassign $point point_layer x y
        set along [expr {$direction eq "H" ? $x : $y}]
        set across [expr {$direction eq "H" ? $y : $x}]
        if {$point_layer eq [$layer getName] && $across == $track && $along > $low && $along < $high} {
          lappend cuts $along
        }
      }
      set cuts [lsort -integer -unique $cuts]
      if {[llength $cuts] == 2 && $original ne ""} {
        lappend result $original
        continue
      }
      for {set k 0} {$k < [llength $cuts] - 1} {incr k} {
        set a [lindex $cuts $k]
        set b [lindex $cuts [expr {$k + 1}]]
        if {$direction eq "H"} {
          lappend result [list [list PATH $layer ROUTED] [list POINT 0 $a $track] [list POINT 0 $b $track]]
        } else {
          lappend result [list [list PATH $layer ROUTED] [list POINT 0 $track $a] [list POINT 0 $track $b]]
        }
      }
    }
  }
  return $result
}

# A path that has an end meeting nothing but itself.
proc dangling {i paths_shapes terminals alive pins} {
  foreach terminal [lindex $terminals $i] {
    set met [shapes_touch [list $terminal] $pins]
    foreach j $alive {
      if {!$met && $j != $i && [shapes_touch [list $terminal] [lindex $paths_shapes $j]]} {
        set met 1
      }
    }
    if {!$met} {
      return 1
    }
  }
  return 0
}

proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      switch $orient {
        R0 { }
        MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
        default { error "metal: [$inst getName] has orientation $orient" }
      }
      lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

# EDITS
# Each edit moves one cell pin onto a net, which is made if the plan names a
# new one. A spare cell must be free, and a base cell may only lose or swap a
# pin: no cell is added, removed, moved or resized.
set spares_free {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    dict set spares_free [$inst getName] 1
  }
}
set lost {}
set gained {}
set new_nets {}
set used_spares {}

proc rewire {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  if {[string match ${::spare_prefix}* $inst_name]} {
    dict set ::used_spares $inst_name 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq [$::block findNet $net_name]} {
      error "metal: $inst_name/$pin is on $net_name already"
    }
    if {[dict exists $::new_nets [$old getName]]} {
      error "metal: $inst_name/$pin moves twice"
    }
    dict lappend ::lost [$old getName] $iterm
    $iterm disconnect
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_* $net_name]} {
      error "metal: no net $net_name"
    }
    set net [odb::dbNet_create $::block $net_name]
    dict set ::new_nets [$net getName] 1
  }
  $iterm connect $net
  if {![dict exists $::new_nets [$net getName]]} {
    dict lappend ::gained [$net getName] $iterm
  }
}

source $::env(PLAN)

# A tie net that keeps no load is taken out with its wire.
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "metal: $name keeps no load and is taken out"
    odb::dbNet_destroy $net
    dict unset lost $name
  }
}
set changed [lsort -unique [concat [dict keys $lost] [dict keys $gained]]]
puts "metal: [dict size $new_nets] new nets, [llength $changed] base nets changed, [dict size $used_spares] spare cells used"

# Every input of a used spare is driven; a spare flip-flop keeps its scan pins tied.
foreach name [dict keys $used_spares] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal: $name/[[$iterm getMTerm] getName] is open"
    }
  }
}

# PRUNING
# A pin that leaves a net takes its wire back, path by path, on the changed
# layers only: a path goes when it touches no other path but one and no
# remaining pin, and lies within reach of the pin. A tie net gives up its way
# to a used pin whole, and any of its paths over a pin that another net now
# takes, so that the router can reach that pin.
set kept_paths {}
set removed_paths {}
set transfers {}
set movable {}

proc path_allowed {shapes} {
  foreach shape $shapes {
    if {[lindex $shape 0] ni $::metal_layers} {
      return 0
    }
  }
  return 1
}

proc box_distance {shape box} {
  lassign $shape - x1 y1 x2 y2
  lassign $box - px1 py1 px2 py2
  expr {max(0, max($px1 - $x2, $x1 - $px2)) + max(0, max($py1 - $y2, $y1 - $py2))}
}

proc near_any {shapes boxes reach} {
  foreach shape $shapes {
    foreach box $boxes {
      if {[box_distance $shape $box] <= $reach} {
        return 1
      }
    }
  }
  return 0
}

# room kept around a used spare pin on the lowest layers
set clearance [expr {round(0.6 * $dbu)}]
set used_pins {}
foreach name [dict keys $used_spares] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend used_pins $iterm
    }
  }
}

foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set tie [regexp "^${spare_prefix}g\\d+_(hi|lo\\d)\$" $name]
  if {$wire eq "NULL"} {
    dict set kept_paths $name {}
    dict set removed_paths $name {}
    continue
  }
  set paths [wire_paths [wire_ops $wire]]
  set shapes [lmap path $paths {path_shapes $path}]
  set terminals [lmap path $paths {path_terminals $path}]
  set pins [concat {*}[lmap iterm [$net getITerms] {pin_shapes $iterm}]]
  set lost_pins [expr {[dict exists $lost $name] ? [concat {*}[lmap iterm [dict get $lost $name] {pin_shapes $iterm}]] : {}}]
  set reach [expr {$tie ? 1e12 : round($metal_prune_reach * $dbu)}]
  set alive {}
  for {set i 0} {$i < [llength $paths]} {incr i} {
    lappend alive $i
  }
  set removed {}

  # a used spare pin takes its own way in (the paths on it, on no other pin)
  # to the net it joins
  if {[dict exists $lost $name]} {
    foreach iterm [dict get $lost $name] {
      if {[lsearch -exact $used_pins $iterm] < 0 || "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $metal_keep_ways} {
        continue
      }
      set others {}
      foreach other [[$iterm getInst] getITerms] {
        if {$other ne $iterm && [$other getNet] ne [$iterm getNet]} {
          lappend others {*}[pin_shapes $other]
        }
      }
      set taken [pin_access [pin_shapes $iterm] $alive $shapes $others]
      foreach i $taken {
        dict lappend transfers [[$iterm getNet] getName] [lindex $paths $i]
      }
      set alive [lmap i $alive {expr {$i in $taken ? [continue] : $i}}]
      set shared {}
      foreach i $alive {
        if {[shapes_overlap [lindex $shapes $i] [pin_shapes $iterm]]} {
          foreach other [[$iterm getInst] getITerms] {
            if {$other ne $iterm && [shapes_overlap [lindex $shapes $i] [pin_shapes $other]]} {
              lappend shared [[$other getMTerm] getName]
            }
          }
        }
      }
      puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [llength $taken] paths of its way in from $name[expr {[llength $shared] ? ", shares one with [lsort -unique $shared]" : ""}]"
    }
  }

  # a tie net on the changed layers alone keeps only the ways into its pins
  if {$tie && [llength [lmap own $shapes {expr {[path_allowed $own] ? [continue] : 1}}]] == 0} {
    set foreign {}
    foreach iterm $used_pins {
      if {[$iterm getNet] ne $net} {
        lappend foreign {*}[pin_shapes $iterm]
      }
    }
    set access {}
    foreach iterm [$net getITerms] {
      lappend access {*}[pin_access [pin_shapes $iterm] $alive $shapes $foreign]
    }
    foreach i $alive {
      if {$i ni $access} {
        lappend removed $i
      }
    }
    set alive [lmap i $alive {expr {$i in $removed ? [continue] : $i}}]
    dict set kept_paths $name [lmap i $alive {lindex $paths $i}]
    dict set removed_paths $name [lmap i $removed {lindex $paths $i}]
    dict set movable $name 1
    puts "metal: $name keeps the ways into its pins, [llength $alive] of [llength $paths] paths, which the router may move"
    continue
  }

  # paths of a tie net over a pin of another net
  if {$tie} {
    set foreign {}
    foreach iterm $used_pins {
      if {[$iterm getNet] ne $net} {
        lassign [lindex [pin_shapes $iterm] 0] - x1 y1 x2 y2
        foreach layer {Metal1 Metal2} {
          lappend foreign [list $layer [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
        }
      }
    }
    # the way into each remaining pin stays: what touches it, and what meets that on Metal1
    set access {}
    foreach i $alive {
      if {[shapes_touch [lindex $shapes $i] $pins]} {
        lappend access {*}[lsearch -all -inline -index 0 [lindex $shapes $i] Metal1]
      }
    }
    foreach i $alive {
      set own [lindex $shapes $i]
      if {[path_allowed $own] && ![shapes_touch $own $pins] && ![shapes_touch $own $access] && [shapes_touch $own $foreign]} {
        lappend removed $i
      }
    }
    set alive [lmap i $alive {expr {$i in $removed ? [continue] : $i}}]
  }

  # dangling paths near the pins that left
  if {[llength $lost_pins]} {
    set changed_any 1
    while {$changed_any} {
      set changed_any 0
      foreach i $alive {
        set own [lindex $shapes $i]
        if {![path_allowed $own] || [shapes_touch $own $pins] || ![near_any $own $lost_pins $reach]} {
          continue
        }
        set neighbours 0
        foreach j $alive {
          if {$j != $i && [shapes_touch $own [lindex $shapes $j]]} {
            incr neighbours
          }
        }
        if {$neighbours <= 1 || [dangling $i $shapes $terminals $alive $pins]} {
          lappend removed $i
          set alive [lsearch -all -inline -not -exact $alive $i]
          set changed_any 1
        }
      }
    }
  }
  dict set kept_paths $name [lmap i $alive {lindex $paths $i}]
  dict set removed_paths $name [lmap i $removed {lindex $paths $i}]
  puts "metal: $name keeps [llength $alive] of [llength $paths] paths"
}
foreach name [dict keys $new_nets] {
  dict set kept_paths $name {}
  dict set removed_paths $name {}
}
dict for {name paths} $transfers {
  dict set kept_paths $name [concat [dict get $kept_paths $name] $paths]
}
set routed_nets [concat $changed [dict keys $new_nets]]

# No kept path may touch a used spare pin of another net.
foreach name $routed_nets {
  set net [$block findNet $name]
  set kept_shapes [concat {*}[lmap path [dict get $kept_paths $name] {path_shapes $path}]]
  foreach iterm $used_pins {
    if {[$iterm getNet] ne $net && [shapes_overlap $kept_shapes [pin_shapes $iterm]]} {
      error "metal: a kept path of $name lies on [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which another net takes"
    }
  }
}

# HELD WIRING
# Every other net lends its wire to a special copy, which the router keeps
# clear of, and gets the same wire back after routing. A changed net's kept
# paths stand as its own special copy, and a net that gains pins is routed
# from an anchor pin on the kept path nearest to them.
proc shape_copy {net wire} {
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal: [$net getName] has a generated via"
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  return $special
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0 || [dict exists $new_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set special ""
  if {$wire ne "NULL"} {
    set special [shape_copy $net $wire]
    $wire detach
  }
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "metal: [llength $held] nets held"

# Points of a path on a layer: segment ends, and each via on both its layers.
proc path_points {path} {
  set points {}
  set layer [lindex $path 0 1]
  foreach op [lrange $path 1 end] {
    switch [lindex $op 0] {
      POINT - POINT_EXT {
        set last [lrange $op 2 3]
        lappend points [list [$layer getName] {*}$last]
      }
      TECH_VIA - VIA {
        set layer [[lindex $op 2] getTopLayer]
        lappend points [list [$layer getName] {*}$last]
      }
    }
  }
  return $points
}

# Anchor points are sought where the tracks of both routing layers of the
# change cross, so that the router ends its wire on them exactly.
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $metal_route_bottom} {
    lassign [$grid getGridPatternX 0] track_x0 - track_x_step
  }
  if {[[$grid getTechLayer] getName] eq $metal_route_top} {
    lassign [$grid getGridPatternY 0] track_y0 - track_y_step
  }
}

# A net whose wire keeps pieces and gains pins is joined up by a branch net of
# its own: an anchor pin on each piece, at the kept point nearest the rest, and
# the new pins. The net itself stands fixed with its kept wire and old pins.
set branches {}
set anchors {}
set kept_specials {}
foreach name $routed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set kept [dict get $kept_paths $name]
  if {![llength $kept]} {
    continue
  }

  # a tie net on the changed layers hands its kept ways in to the router
  if {[dict exists $movable $name]} {
    write_paths $net $kept
    dict set removed_paths $name [concat [dict get $removed_paths $name] $kept]
    dict set kept_paths $name {}
    continue
  }

  # kept paths in connected pieces, a pin joining the paths on it
  set shapes [lmap path $kept {path_shapes $path}]
  set net_pins [$net getITerms]
  set piece {}
  for {set i 0} {$i < [llength $kept]} {incr i} {
    lappend piece $i
  }
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $kept]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $kept]} {incr j} {
        if {[lindex $piece $i] != [lindex $piece $j] && ([shapes_touch [lindex $shapes $i] [lindex $shapes $j]] ||
            [lsearch -exact [lmap iterm $net_pins {expr {[shapes_overlap [lindex $shapes $i] [pin_shapes $iterm]] &&
            [shapes_overlap [lindex $shapes $j] [pin_shapes $iterm]]}}] 1] >= 0)} {
          set low [expr {min([lindex $piece $i], [lindex $piece $j])}]
          set high [expr {max([lindex $piece $i], [lindex $piece $j])}]
          set piece [lmap p $piece {expr {$p == $high ? $low : $p}}]
          set merged 1
        }
      }
    }
  }
  set pieces [lsort -unique -integer $piece]

  # a piece left on Metal1 alone (a pin's patch) goes, and its pins are routed anew
  foreach p $pieces {
    set routable 0
    for {set i 0} {$i < [llength $kept]} {incr i} {
      if {[lindex $piece $i] == $p && [lsearch -index 0 [path_points [lindex $kept $i]] $metal_route_bottom] >= 0} {
        set routable 1
      }
    }
    if {$routable} {
      continue
    }
    for {set i [expr {[llength $kept] - 1}]} {$i >= 0} {incr i -1} {
      if {[lindex $piece $i] == $p} {
        dict lappend removed_paths $name [lindex $kept $i]
        set kept [lreplace $kept $i $i]
        set shapes [lreplace $shapes $i $i]
        set piece [lreplace $piece $i $i]
      }
    }
  }
  dict set kept_paths $name $kept
  set pieces [lsort -unique -integer $piece]
  if {![llength $kept]} {
    continue
  }
  set loose {}
  foreach iterm [$net getITerms] {
    set hit 0
    foreach own $shapes {
      if {[shapes_touch $own [pin_shapes $iterm]]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      lappend loose $iterm
    }
  }
  $net setSpecial
  if {[llength $pieces] == 1 && ![llength $loose]} {
    set wire [write_paths $net $kept]
    dict set kept_specials $name [shape_copy $net $wire]
    odb::dbWire_destroy $wire
    continue
  }

  # the branch net: one anchor on each piece, and the pins that no piece reaches
  set branch [odb::dbNet_create $block metal_branch_[dict size $branches]]
  dict set branches $name [list $branch $loose]
  foreach iterm $loose {
    $iterm disconnect
    $iterm connect $branch
  }
  set count 0
  set anchor_paths {}
  foreach p $pieces {
    set others [concat {*}[lmap iterm $loose {pin_shapes $iterm}]]
    for {set i 0} {$i < [llength $kept]} {incr i} {
      if {[lindex $piece $i] != $p} {
        lappend others {*}[lindex $shapes $i]
      }
    }
    set best ""
    set best_distance inf
    for {set i 0} {$i < [llength $kept]} {incr i} {
      if {[lindex $piece $i] != $p} {
        continue
      }
      foreach point [path_points [lindex $kept $i]] {
        lassign $point layer x y
        if {$layer ni [list $metal_route_bottom $metal_route_top]} {
          continue
        }
        set off_track [expr {($x - $track_x0) % $track_x_step || ($y - $track_y0) % $track_y_step}]
        set box ""
        foreach shape [lindex $shapes $i] {
          lassign $shape shape_layer x1 y1 x2 y2
          if {$shape_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            set box $shape
            if {!$off_track} {
              set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
              set box [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            }
            break
          }
        }
        if {$box eq ""} {
          continue
        }
        foreach other $others {
          set distance [expr {[box_distance [list $layer $x $y $x $y] $other] + $off_track * $track_x_step}]
          if {$distance < $best_distance} {
            set best [list $layer $x $y $box $i]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "metal: a piece of $name has no point on $metal_route_bottom or $metal_route_top to branch from"
    }
    # the anchor pin covers the kept metal at that point
    lassign $best layer x y box anchor_path
    lappend anchor_paths $anchor_path
    lassign $box - x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $branch metal_anchor_[incr count]_[$branch getName]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict lappend anchors $name [list $bterm $layer $x $y $x1 $y1 $x2 $y2]
    puts "metal: $name branches from $layer at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
  }

  # the paths at the anchors stay out of the fixed copy, so that the branch
  # may end on them
  set fixed {}
  for {set i 0} {$i < [llength $kept]} {incr i} {
    set clear 1
    foreach anchor [dict get $anchors $name] {
      lassign $anchor - layer - - x1 y1 x2 y2
      if {[shapes_touch [lindex $shapes $i] [list [list $layer $x1 $y1 $x2 $y2]]]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend fixed [lindex $kept $i]
    }
  }
  if {[llength $fixed]} {
    set wire [write_paths $net $fixed]
    dict set kept_specials $name [shape_copy $net $wire]
    odb::dbWire_destroy $wire
  }
}

# ROUTING
set_routing_layers -signal $metal_route_bottom-$metal_route_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -output_drc $results/6_final_route_drc.rpt -bridge_antennas -spread_off_track \
  -bottom_routing_layer $metal_route_bottom -top_routing_layer $metal_route_top

# RESTORE
foreach entry $held {
  lassign $entry net wire special
  if {[$net getWire] ne "NULL"} {
    error "metal: the router wired the held net [$net getName]"
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    odb::dbSWire_destroy $special
    $wire attach $net
  }
}
set branch_paths {}
foreach name $routed_nets {
  set net [$block findNet $name]
  set branch {}
  if {[$net getWire] ne "NULL"} {
    set branch [wire_paths [wire_ops [$net getWire]]]
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $branches $name]} {
    lassign [dict get $branches $name] branch_net loose
    set branch [wire_paths [wire_ops [$branch_net getWire]]]

    # each branch end inside an anchor meets the kept point there: a wire end
    # moves onto it along the layer, and a via gets a short wire to it
    foreach anchor [dict get $anchors $name] {
      lassign $anchor bterm layer x y x1 y1 x2 y2
      set inside [list $x1 $y1 $x2 $y2]
      set moved {}
      foreach path $branch {
        set path_layer [lindex $path 0 1]
        set count [llength $path]
        for {set k 1} {$k < $count} {incr k} {
          set op [lindex $path $k]
          if {[lindex $op 0] ni {POINT POINT_EXT}} {
            continue
          }
          lassign [lrange $op 2 3] px py
          set next [lindex $path [expr {$k + 1}] 0]
          set at_via [expr {$next in {TECH_VIA VIA}}]
          set on_layer [expr {[$path_layer getName] eq $layer || ($at_via && [[lindex $path [expr {$k + 1}] 2] getTopLayer] eq [$tech findLayer $layer])}]
          if {!$on_layer || $px < $x1 || $px > $x2 || $py < $y1 || $py > $y2 || ($px == $x && $py == $y)} {
            continue
          }
          if {$px != $x && $py != $y} {
            error "metal: the branch of $name ends at [expr {$px / double($dbu)}] [expr {$py / double($dbu)}], off the lines of its anchor"
          }
          if {$at_via || [lsearch -index 0 [lrange $path 1 end] RECT] >= 0 || [llength [lsearch -all -index 0 $path POINT*]] < 2} {
            lappend moved [list [list PATH [$tech findLayer $layer] ROUTED] [list POINT 0 $px $py] [list POINT 0 $x $y]]
          } else {
            lset path $k 2 $x
            lset path $k 3 $y
          }
        }
        lappend moved $path
      }
      set branch $moved
    }
    odb::dbWire_destroy [$branch_net getWire]
    foreach anchor [dict get $anchors $name] {
      odb::dbBTerm_destroy [lindex $anchor 0]
    }
    foreach iterm $loose {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $branch_net
  }
  if {[dict exists $kept_specials $name]} {
    odb::dbSWire_destroy [dict get $kept_specials $name]
  }
  $net clearSpecial

  # wire left dangling on the changed layers goes: segments and vias first, then patches
  set paths [concat [dict get $kept_paths $name] $branch]
  set shapes [lmap path $paths {path_shapes $path}]
  set terminals [lmap path $paths {path_terminals $path}]
  set pins [concat {*}[lmap iterm [$net getITerms] {pin_shapes $iterm}]]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set alive {}
  for {set i 0} {$i < [llength $paths]} {incr i} {
    lappend alive $i
  }
  foreach kind {wire patch} {
    set changed_any 1
    while {$changed_any} {
      set changed_any 0
      foreach i $alive {
        set path [lindex $paths $i]
        set patch [expr {[llength [lsearch -all -index 0 $path POINT*]] == 1 && [lsearch -index 0 $path RECT] >= 0}]
        if {($kind eq "wire") == $patch} {
          continue
        }
        set own [lindex $shapes $i]
        if {![path_allowed $own] || [shapes_touch $own $pins]} {
          continue
        }
        set neighbours 0
        foreach j $alive {
          if {$j != $i && [shapes_touch $own [lindex $shapes $j]]} {
            incr neighbours
          }
        }
        if {$neighbours <= ($kind eq "wire" ? 1 : 0) || ($kind eq "wire" && [dangling $i $shapes $terminals $alive $pins])} {
          set alive [lsearch -all -inline -not -exact $alive $i]
          dict lappend removed_paths $name $path
          set changed_any 1
        }
      }
    }
  }
  set final [lmap i $alive {lindex $paths $i}]
  if {[llength $branch]} {
    set kept_final [lmap path [dict get $kept_paths $name] {expr {$path in $final ? $path : [continue]}}]
    set branch_final [lmap path $branch {expr {$path in $final ? $path : [continue]}}]
    set joined [join_wires $kept_final $branch_final]
    set branch [lmap path $joined {expr {$path in $kept_final ? [continue] : $path}}]
    dict set removed_paths $name [concat [dict get $removed_paths $name] [lmap path $kept_final {expr {$path in $joined ? [continue] : $path}}]]
    set final $joined
  }
  dict set branch_paths $name [lmap path $branch {expr {$path in $final ? $path : [continue]}}]
  dict set kept_paths $name [lmap path [dict get $kept_paths $name] {expr {$path in $final ? $path : [continue]}}]
  write_paths $net $final
}

# CHANGE ON THE PLANNED LAYERS ONLY
# New wiring, and wiring taken back, lies on the changed layers; a changed
# net keeps every path that touches a held layer.
set bad 0
foreach name [concat $changed [dict keys $new_nets]] {
  set net [$block findNet $name]
  set paths [wire_paths [wire_ops [$net getWire]]]
  set fresh [expr {[dict exists $branch_paths $name] ? [dict get $branch_paths $name] : $paths}]
  set gone [expr {[dict exists $removed_paths $name] ? [dict get $removed_paths $name] : {}}]
  foreach path [concat $fresh $gone] {
    if {![path_allowed [path_shapes $path]]} {
      puts "metal: $name has a new or removed path on a held layer: [lindex $path 0]"
      incr bad
    }
  }
}
if {$bad} {
  error "metal: $bad paths on held layers"
}

# BASE LAYERS UNCHANGED
set moved 0
dict for {name record} $base_cells {
  set inst [$block findInst $name]
  lassign $record location orient master
  if {$inst eq "NULL" || [$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "metal: $name moved, changed or removed"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "metal: $moved cells of the base moved, changed or removed, or cells were added"
}

# CHECKS
# The router's own check of the whole layout, and the antenna rule on the
# rewired nets.
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -check_only -output_drc $results/6_final_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
set violations [check_antennas -report_file $results/6_final_antenna.rpt]
if {$violations} {
  error "metal: $violations antenna violations"
}

# SPARE MAP
# Release 1.2's map, with the spares this change uses marked.
set file [open $results/spare_map.tsv w]
puts $file "# Generated by flow/bomet_tfm_metal/metal.tcl from release 1.2's spare map and the plan; do not edit."
puts $file "# name\tcell\tx_um\ty_um\torient\tgroup\tstate"
set source [open $::env(SPARE_MAP)]
foreach line [split [string trim [read $source]] "\n"] {
  if {[string match #* $line]} {
    continue
  }
  set state [expr {[dict exists $used_spares [lindex [split $line "\t"] 0]] ? "used" : "free"}]
  puts $file "$line\t$state"
}
close $source
close $file

# Shapes of the new wiring, for the picture of the change.
set file [open $results/metal_wires.tsv w]
puts $file "# Generated by flow/bomet_tfm_metal/metal.tcl: the shapes of every path that the change adds; do not edit."
puts $file "# net\tlayer\tx0\ty0\tx1\ty1 (database units)"
foreach name $routed_nets {
  foreach path [dict get $branch_paths $name] {
    foreach shape [path_shapes $path] {
      puts $file [join [concat [list $name] $shape] "\t"]
    }
  }
}
close $file

set file [open $results/metal_changes.txt w]
puts $file "spares_used [dict size $used_spares]"
puts $file "nets_new [dict size $new_nets]"
puts $file "nets_changed [llength $changed]"
foreach name [lsort [dict keys $used_spares]] {
  puts $file "spare $name"
}
foreach name [lsort [dict keys $new_nets]] {
  puts $file "new $name"
}
foreach name $changed {
  set lost_pins [expr {[dict exists $lost $name] ? [llength [dict get $lost $name]] : 0}]
  set gained_pins [expr {[dict exists $gained $name] ? [llength [dict get $gained $name]] : 0}]
  puts $file "changed $name lost $lost_pins gained $gained_pins paths_removed [llength [dict get $removed_paths $name]] paths_added [llength [dict get $branch_paths $name]]"
}
close $file

# REPORTS
route_report 6_final
dict set gate_figures spare_cells_used [dict size $used_spares]
save_stage 6_final
stage_timing_reports 6_final
