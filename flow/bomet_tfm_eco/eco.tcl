source flow/common/open.tcl
source flow/common/report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set parasitics extraction

# RELEASE 1.0 CELLS
# Every cell of release 1.0 keeps its place and size. Fill gives way to the
# new cells and is placed again at the end, so that rows the ECO leaves alone
# get the same fill cells back.
set original_nets {}
foreach net [$block getNets] {
  dict set original_nets [$net getName] 1
}
set original_status {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set original_status [$inst getName] [$inst getPlacementStatus]
  }
}
remove_fillers
global_route -start_incremental

# EDITS
# The plan names every new net and cell and every pin that moves to another
# net, from the release 1.0 netlist.
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL" || [$::block findInst $name] ne "NULL"} {
    error "eco: cannot add $name of $master"
  }
  odb::dbInst_create $::block $cell $name
}

proc eco_connect {cell pin net} {
  set inst [$::block findInst $cell]
  set target [$::block findNet $net]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "eco: no $cell or no net $net"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
}

source $::env(PLAN)
set new_cells [lmap name $eco_cells {$block findInst $name}]
global_connect

# PLACEMENT
# Each new cell starts at the mean of the drivers of its inputs and the loads
# of its outputs, those of release 1.0 first and then those of cells already
# started, and is then legalized while the cells of release 1.0 are locked.
# A driver's other loads do not count, so that a register that fans out over
# the whole register file does not pull the gates to its middle.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc start_place {inst originals_only} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      if {$originals_only && ![dict exists $::original_status [$other_inst getName]]} {
        continue
      }
      if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set master [$inst getMaster]
  set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2.0)}]
  set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

proc added_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::original_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc legalize_new {} {
  set starts {}
  foreach inst [added_cells] {
    dict set starts [$inst getName] [$inst getLocation]
  }
  dict for {name status} $::original_status {
    set inst [$::block findInst $name]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $::original_status {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement
  set moved 0.0
  dict for {name start} $starts {
    lassign $start x0 y0
    lassign [[$::block findInst $name] getLocation] x1 y1
    set moved [expr {max($moved, (abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu))}]
  }
  puts "eco: [dict size $starts] new cells legalized, the farthest moved $moved um"
}

set waiting $new_cells
for {set pass 0} {$pass < 4 && [llength $waiting]} {incr pass} {
  set left {}
  foreach inst $waiting {
    if {![start_place $inst [expr {$pass == 0}]]} {
      lappend left $inst
    }
  }
  set waiting $left
}
if {[llength $waiting]} {
  error "eco: no place found for [llength $waiting] new cells"
}

# CLOCK OF THE NEW REGISTER
# The register hangs on the leaf of the ungated clock tree nearest to its
# start that has room under the fanout limit, and starts beside that leaf's
# buffer, so that the leaf's wire stays short.
set flop [$block findInst $eco_flop]
lassign [pin_centre [$flop findITerm CLK]] flop_x flop_y
set best_leaf ""
set best_distance 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks >= $clock_cluster_size} {
    continue
  }
  lassign [pin_centre $driver] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$best_leaf eq "" || $distance < $best_distance} {
    set best_leaf $net
    set best_distance $distance
    set leaf_x $x
    set leaf_y $y
  }
}
if {$best_leaf eq ""} {
  error "eco: no leaf of the clock tree has room"
}
[$flop findITerm CLK] connect $best_leaf
$flop setLocation [expr {$leaf_x - [[$flop getMaster] getWidth] / 2}] [expr {$leaf_y - [[$flop getMaster] getHeight] / 2}]
puts "eco: $eco_flop on clock leaf [$best_leaf getName], whose buffer lay [expr {$best_distance / double($dbu)}] um from its start"
legalize_new

# SCAN OF THE NEW REGISTER
# It enters the scan chain ahead of the nearest scan flop of the register file.
lassign [pin_centre [$flop findITerm CLK]] flop_x flop_y
set next_flop ""
set best_distance 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$inst eq $flop || ![string match u_regs.* [$inst getName]] || ![string match sg13g2_sdfrbp* $master]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    continue
  }
  lassign [pin_centre [$inst findITerm CLK]] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$next_flop eq "" || $distance < $best_distance} {
    set next_flop $inst
    set best_distance $distance
  }
}
if {$next_flop eq ""} {
  error "eco: no scan flop of the register file to follow"
}
set scan_in_net [[$next_flop findITerm SCD] getNet]
set scan_enable_net [[$next_flop findITerm SCE] getNet]
[$next_flop findITerm SCD] disconnect
[$next_flop findITerm SCD] connect [[$flop findITerm Q] getNet]
[$flop findITerm SCD] connect $scan_in_net
[$flop findITerm SCE] connect $scan_enable_net
puts "eco: $eco_flop enters the scan chain ahead of [$next_flop getName]"
lappend eco_nets [$best_leaf getName] [$scan_in_net getName] [$scan_enable_net getName]

# ROUTING
# Only nets whose pins changed lose their wires. Nets that a repair changes
# are found by their pins.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc net_snapshot {} {
  set pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

proc tear_up {names} {
  set torn 0
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  return $torn
}

proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# The analog inputs' wires lie on the ADC's pins under its obstruction, which
# release 1.0 draws after routing, from each pin's centre to its port's. They
# are taken out, and their nets held special, while the router runs, which
# would report them as shorts, and drawn again as they were.
set analog_nets {}
foreach iterm [[$block findInst u_adc] getITerms] {
  if {[string match AIN* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend analog_nets [$iterm getNet]
  }
}

proc draw_analog_wires {} {
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  foreach net $::analog_nets {
    set pin [lindex [$net getITerms] 0]
    set port [lindex [$net getBTerms] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set end [$port getBBox]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal4 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {([$end xMin] + [$end xMax]) / 2}] $y
    $encoder end
  }
}

proc route_changed {names} {
  set torn [tear_up $names]
  global_route -end_incremental
  puts "eco: $torn nets lose their wires, [llength [lsort -unique $names]] are routed"
  foreach net $::analog_nets {
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
  }
  detailed_route -output_drc $::results/6_final_drc.rpt -droute_end_iter 30 \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end]
  foreach net $::analog_nets {
    $net clearSpecial
  }
  draw_analog_wires
}

set rerouted [lsort -unique $eco_nets]
route_changed $rerouted

# REPAIR
# The repair may size, buffer and move only the cells and nets that the ECO
# added: every cell and net of release 1.0 is held untouched, those that the
# new logic reads too.
proc hold_release_1_0 {flag} {
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [dict exists $::original_nets [$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
  dict for {name status} $::original_status {
    [$::block findInst $name] setDoNotTouch $flag
  }
  foreach inst $::new_cells {
    $inst setDoNotTouch 0
  }
}

set hold_floor 0.03
for {set round 1} {$round <= $eco_rounds} {incr round} {
  stage_parasitics
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set slews [sta::max_slew_violation_count]
  puts "eco: round $round, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $slews slew misses"
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $results/eco_round_$round.rpt
  if {$setup >= 0 && $hold >= $hold_floor && $slews == 0} {
    break
  }
  set before [net_snapshot]
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  hold_release_1_0 1
  unset_case_analysis [get_ports $scan_enable]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports $scan_enable]
  hold_release_1_0 0
  set new_cells [added_cells]
  legalize_new
  set changed [changed_nets $before]
  puts "eco: round $round added [expr {[llength [$block getInsts]] - $cells_before}] cells and changed [llength $changed] nets"
  lappend eco_nets {*}$changed
  set rerouted [lsort -unique [concat $rerouted $changed]]
  route_changed $changed
}

# ANTENNAS
# Diodes go only on the ECO's nets, which are the only ones rerouted.
set violations [check_antennas -report_file $results/6_final_antenna.rpt]
if {$violations} {
  set before [net_snapshot]
  global_route -start_incremental
  hold_release_1_0 1
  repair_antennas $diode_master -ratio_margin $antenna_margin
  hold_release_1_0 0
  set new_cells [added_cells]
  legalize_new
  set changed [changed_nets $before]
  puts "eco: antenna repair changed [llength $changed] nets"
  set rerouted [lsort -unique [concat $rerouted $changed]]
  route_changed $changed
  check_antennas -report_file $results/6_final_antenna.rpt
}

# FILL
filler_placement $fill_masters
global_connect
check_placement

# RECORD
set file [open $results/eco_changes.txt w]
puts $file "cells_added [llength $new_cells]"
puts $file "nets_routed [llength $rerouted]"
foreach inst $new_cells {
  puts $file "cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $rerouted {
  puts $file "net $name"
}
close $file

# REPORTS
# The router flags each analog input's port against the ADC's obstruction,
# where release 1.0 moves the ports after its routing. router_violations keeps
# the router's whole count, and the gate reads the DRC report to hold each
# marker on its own.
route_report 6_final
set file [open $results/6_final_drc.rpt]
set analog_markers [regexp -all -line {^\s*srcs: net:ain\[\d+\] inst:u_adc\s*$} [read $file]]
close $file
dict set gate_figures analog_port_markers $analog_markers
save_stage 6_final
stage_timing_reports 6_final
