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
    estimate_parasitics -placement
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
  set figures [dict merge $figures $timing]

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

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  stage_report $stage
}
