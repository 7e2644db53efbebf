# STAGE FIGURES
# Printed, and kept as JSON beside the stage's database.
proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area_unit [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $area_unit}]

  # CELLS
  set cells 0
  set cell_area 0.0
  set flops 0
  set scan_flops 0
  set buffers 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $area_unit}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^sg13g2_(fill|decap)_} $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_s?dfrbp} $name]} {
      incr flops
    }
    if {[regexp {^sg13g2_sdfrbp} $name]} {
      incr scan_flops
    }
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $name]} {
      incr buffers
    }
  }

  # FREE AREA
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $area_unit}]
  }

  # TIMING
  set timing {}
  if {[llength [all_clocks]] > 0 && [$block getInsts] ne "" && [stage_placed $block]} {
    stage_parasitics
    dict set timing setup_wns_ns [format %.3f [worst_slack -max -corner slow]]
    dict set timing setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]]
    dict set timing hold_wns_ns [format %.3f [worst_slack -min -corner fast]]
    dict set timing hold_tns_ns [format %.3f [total_negative_slack -min -corner fast]]
  }

  set figures [dict create \
    stage $stage \
    core_area_um2 [format %.1f $core_area] \
    row_area_um2 [format %.1f $row_area] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    flops $flops \
    scan_flops $scan_flops \
    buffers $buffers \
    row_utilization_pct [format %.2f [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]] \
    core_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
  set figures [dict merge $figures $timing $::gate_figures]

  set lines {}
  dict for {key value} $figures {
    puts [format "report: %-22s %s" $key $value]
    if {[string is double -strict $value]} {
      lappend lines "  \"$key\": $value"
    } else {
      lappend lines "  \"$key\": \"$value\""
    }
  }
  set file [open $::results/$stage.json w]
  puts $file "\{\n[join $lines ",\n"]\n\}"
  close $file
}

proc stage_placed {block} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      return [$inst isPlaced]
    }
  }
  return 0
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  stage_report $stage
}

# Registers that a macro's outputs reach through buffers and inverters.
proc macro_readers {inst} {
  set readers {}
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {dfrbp} $master]} {
          lappend readers [$load getName]
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend next [[$load findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $readers]
}

# GATE FIGURES
# Counts that CI holds a routed level to, added to the stage's JSON.
set gate_figures {}
proc route_report {stage {routed_stage ""}} {
  set block [ord::get_db_block]

  # router markers, of this stage or of the last one that routed
  if {$routed_stage eq ""} {
    set routed_stage $stage
  }
  set file [open $::results/${routed_stage}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file

  # nets without wire, but for pins that abut, and supply pins without a net
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set boxes [lmap terminal [concat [$net getITerms] [$net getBTerms]] {$terminal getBBox}]
    set first [lindex $boxes 0]
    foreach box [lrange $boxes 1 end] {
      if {[$box xMin] > [$first xMax] || [$first xMin] > [$box xMax] || [$box yMin] > [$first yMax] || [$first yMin] > [$box yMax]} {
        incr unrouted
        break
      }
    }
  }
  set open_supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply_pins
      }
    }
  }
  set grid_faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} {
      incr grid_faults
    }
  }

  # macros: placed, inside the die, on the manufacturing grid, apart
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal_macros 0
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set overlaps 0
    foreach other $macros {
      set o [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        set overlaps 1
      }
    }
    if {![$inst isPlaced] || !$inside || $overlaps || $x % $grid || $y % $grid} {
      puts "gate: macro [$inst getName] is not legal"
      incr illegal_macros
    }
  }

  constraint_report $stage
  dict set ::gate_figures router_violations $markers
  dict set ::gate_figures unrouted_nets $unrouted
  dict set ::gate_figures open_supply_pins $open_supply_pins
  dict set ::gate_figures grid_faults $grid_faults
  dict set ::gate_figures illegal_macros $illegal_macros
}

proc constraint_report {stage} {
  with_output_to_variable text {check_setup -verbose}
  set file [open $::results/${stage}_constraints.rpt w]
  puts -nonewline $file $text
  close $file
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
  dict set ::gate_figures unconstrained_endpoints $unconstrained
  dict set ::gate_figures constraint_warnings [regexp -all -line {^Warning} $text]
}

# PARASITICS
# Placement estimates until global routing, then the global routes, then
# extraction once the nets are routed in detail. The timer takes extracted
# values only through SPEF.
set parasitics placement
proc stage_parasitics {} {
  switch $::parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
      set session [cut_resistance [kit_cut_resistance]]
      extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
      cut_resistance $session
      write_spef $::results/extracted.spef
      foreach corner $::env(CORNERS) {
        scale_spef $::results/extracted.spef $::results/extracted_$corner.spef [dict get $::corner_capacitance $corner]
        read_spef -corner $corner $::results/extracted_$corner.spef
      }
    }
  }
}

# The platform's setRC.tcl overwrites every via layer's resistance in the
# database with its estimate, ten times below the technology LEF's, and each
# stage's database keeps that. The extractor reads the database, so it gets
# the LEF's values for the extraction alone, as sign-off does.
proc kit_cut_resistance {} {
  set file [open $::platform/lef/sg13g2_tech.lef]
  set lines [split [read $file] \n]
  close $file
  set layer ""
  set cut 0
  set found {}
  foreach line $lines {
    set line [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $found $layer]} {
      error "extraction: no resistance for $layer in the technology LEF"
    }
  }
  return $found
}

# Sets each named cut layer's resistance and returns the values it replaced.
proc cut_resistance {values} {
  set tech [ord::get_db_tech]
  set old {}
  dict for {name ohms} $values {
    set layer [$tech findLayer $name]
    dict set old $name [$layer getResistance]
    $layer setResistance $ohms
  }
  return $old
}

# The kit's rules are nominal, so each corner's capacitance is scaled as
# sign-off scales it. Resistance stays.
proc scale_spef {in out factor} {
  set source [open $in]
  set target [open $out w]
  set capacitance 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line] || ($capacitance && ![string match {\**} $line])} {
      if {[regexp {^(.*\s)(\S+)$} $line -> head value]} {
        set line $head[expr {$value * $factor}]
      }
    } elseif {[string match {\**} $line]} {
      set capacitance [expr {$line eq "*CAP"}]
    }
    puts $target $line
  }
  close $source
  close $target
}

# TIMING REPORTS
proc stage_timing_reports {stage} {
  set prefix $::results/$stage
  stage_parasitics
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > ${prefix}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  constraint_report $stage
  report_clock_skew > ${prefix}_clock.rpt
  report_clock_latency >> ${prefix}_clock.rpt
  report_clock_skew -hold -corner fast >> ${prefix}_clock.rpt

  # MACROS
  # Paths into and out of every macro, whose clock pins the tree balances
  # against their read registers.
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  if {[llength $macros]} {
    report_checks -path_delay min -corner fast -format full_clock_expanded \
      -to [get_pins -of_objects $macros -filter "direction == input"] -group_path_count 4 > ${prefix}_macros.rpt
    report_checks -path_delay max -corner slow -format full_clock_expanded \
      -from $macros -group_path_count 4 >> ${prefix}_macros.rpt
  }

  # The clock at each macro against its read registers, slow corner.
  set file [open ${prefix}_macro_clocks.rpt w]
  foreach macro $macros {
    set clock_pins [get_pins -quiet -of_objects $macro -filter "is_clock == true"]
    set readers [macro_readers [[ord::get_db_block] findInst [get_full_name $macro]]]
    set arrivals [lmap name $readers {get_property [get_pins $name/CLK] arrival_max_rise}]
    if {![llength $clock_pins] || ![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    # A macro's clock pin has its arrival only by report_arrival, and a
    # tied test clock has none.
    set clock_arrival nan
    foreach pin $clock_pins {
      with_output_to_variable text [list report_arrival -scene slow $pin]
      if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> clock_arrival]} {
        break
      }
    }
    puts $file [format "%-24s clock %.3f ns, read registers %.3f to %.3f ns (%d)" [get_full_name $macro] \
      $clock_arrival [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  }
  close $file
}
