source flow/common/open.tcl
source flow/common/report.tcl
source flow/scan.tcl
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CAPTURE REGISTERS
# The ADC interface's registers are fenced in just above the ring, under the
# macro's north pins, so that DOUT and DPAIR take short wires with no room for
# logic between.
set adc [$block findInst u_adc]
set pin_low [[$block getDieArea] xMax]
set pin_high 0
set pin_top 0
foreach iterm [$adc getITerms] {
  if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}
      || [string match AIN* [[$iterm getMTerm] getName]]} {
    continue
  }
  set box [$iterm getBBox]
  set pin_low [expr {min($pin_low, [$box xMin])}]
  set pin_high [expr {max($pin_high, [$box xMax])}]
  set pin_top [expr {max($pin_top, [$box yMax])}]
}
set margin [expr {round($capture_fence_margin * $dbu)}]
set bottom [expr {$pin_top + round($adc_ring * $dbu)}]
set region [odb::dbRegion_create $block capture]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$pin_low - $margin}] $bottom [expr {$pin_high + $margin}] \
  [expr {$bottom + round($capture_fence_rows * 3.78 * $dbu)}]
set group [odb::dbGroup_create $region capture]
foreach inst [$block getInsts] {
  if {[string match u_capture.* [$inst getName]]} {
    $group addInst $inst
  }
}

# IMAGE SRAM READ REGISTERS
# The read path leaves under 1 ns beside the SRAM's access time, so each read
# register is set at its DOUT pin, in two rows along the pin edge, and held
# there through global placement.
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set anchored {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      set x [expr {$x - $x % round(0.48 * $dbu)}]
      set row [expr {$bit % 2}]
      if {$facing_up} {
        set index [expr {([$box yMax] + $halo - $core_bottom + $row_height - 1) / $row_height + $row}]
      } else {
        set index [expr {([$box yMin] - $halo - $core_bottom) / $row_height - 1 - $row}]
      }
      $flop setLocation $x [expr {$core_bottom + $index * $row_height}]
      $flop setOrient [expr {$index % 2 ? "MX" : "R0"}]
      $flop setPlacementStatus FIRM
      lappend anchored $flop
    }
  }
}
puts "place: [llength $anchored] read registers at their SRAM pins"

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
scan_stitch_chains $scan_enable $scan_input $scan_output $scan_chains $scan_band

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
foreach flop $anchored {
  $flop setPlacementStatus PLACED
}

# ELECTRICAL REPAIR
# The functional constraints hold scan_en at 0, which hides its load from
# repair. It is freed here so that it gets a buffer tree like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $results/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.rpt

save_stage 3_place
