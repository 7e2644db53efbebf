source flow/common/open.tcl
source flow/common/report.tcl
source flow/scan.tcl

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
# register is set at its DOUT pin, in two rows or columns along the pin edge,
# and held there through global placement.
set row_height [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set core_left [[$block getCoreArea] xMin]
set anchored {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set edge [dict get {MX north R0 south R90 east R270 west} [$inst getOrient]]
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
      set width [[$flop getMaster] getWidth]
      set lane [expr {$bit % 2}]
      if {$edge in {north south}} {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set x [expr {$x - ($x - $core_left) % $site}]
        if {$edge eq "north"} {
          set index [expr {([$box yMax] + $halo - $core_bottom + $row_height - 1) / $row_height + $lane}]
        } else {
          set index [expr {([$box yMin] - $halo - $core_bottom) / $row_height - 1 - $lane}]
        }
      } else {
        set index [expr {(([$pin yMin] + [$pin yMax]) / 2 - $core_bottom) / $row_height}]
        set column [expr {2 * $width + $site}]
        if {$edge eq "east"} {
          set x [expr {[$box xMax] + $halo + $site + $lane * $column / 2}]
        } else {
          set x [expr {[$box xMin] - $halo - $site - $width - $lane * $column / 2}]
        }
        set x [expr {$x - ($x - $core_left) % $site}]
      }
      $flop setLocation $x [expr {$core_bottom + $index * $row_height}]
      $flop setOrient [expr {$index % 2 ? "MX" : "R0"}]
      $flop setPlacementStatus FIRM
      lappend anchored $flop
    }
  }
}
puts "place: [llength $anchored] read registers at their SRAM pins"

# GEOMETRY AND TABLES
# Every lane reads both angle tables whole, so the table registers would pull
# 5,120 mux inputs across the spine if they followed the register port. They
# are held with the lanes' weight stages and the term issue through global
# placement, in a band across the spine between the ADC and the image SRAMs,
# next to the partitions' pins. The lanes' CORDIC pipelines, deep but with
# about 50 bits in and out each, fill the columns beside the ADC, where every
# net must pass the ADC's top corners.
set die [$block getDieArea]
set spine_low [$die xMin]
set spine_high [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfm_part"} {
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
      set spine_low [expr {max($spine_low, [$box xMax] + $halo)}]
    } else {
      set spine_high [expr {min($spine_high, [$box xMin] - $halo)}]
    }
  }
}
set cordic_members {}
set geometry_members {}
set geometry_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_compute.u_geometry.g_lane*.u_cordic.* $name]} {
    lappend cordic_members $inst
  } elseif {[string match u_compute.u_geometry.* $name] || [string match u_compute.u_term_issue.* $name]
      || [string match u_regs.dir_* $name] || [string match u_regs.trans_* $name]} {
    lappend geometry_members $inst
  }
}

# The register port's read mux takes every table bit too, so the register
# file's gates that the table registers feed, up to the next register, join
# the group. Only the read word then leaves the band for the north edge.
set frontier $geometry_members
set read_mux {}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set gate [$load getInst]
        if {[string match u_regs._* [$gate getName]] && ![dict exists $read_mux $gate]
            && ![regexp {dfrbp} [[$gate getMaster] getName]]} {
          dict set read_mux $gate 1
          lappend next $gate
        }
      }
    }
  }
  set frontier $next
}
lappend geometry_members {*}[dict keys $read_mux]
foreach inst $geometry_members {
  set master [$inst getMaster]
  set geometry_area [expr {$geometry_area + double([$master getWidth]) * [$master getHeight]}]
}

if {$image_arrangement eq "flank"} {
  foreach inst $cordic_members {
    set master [$inst getMaster]
    set geometry_area [expr {$geometry_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# The band starts above the ADC's ring, level with the partitions' pins, and
# grows up a row at a time, beside or below the image SRAMs, until its rows
# hold the group at the density set.
set adc_box [$adc getBBox]
set ring [expr {round($adc_ring * $dbu)}]
set band_low [expr {[$adc_box yMax] + $ring}]

# A stack of image SRAMs against the east partitions leaves the band the
# logic column to its west, so that the lanes and their tables stay together.
set band_east $spine_high
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$box yMin] < [$die yMax] / 2
      && [$box xMax] + $halo >= $spine_high && [$box dy] < [$box dx]} {
    set band_east [expr {min($band_east, [$box xMin] - $halo)}]
  }
}
set band_high $band_low
set band_rows 0.0
while {$band_rows * $geometry_density < $geometry_area} {
  set band_high [expr {$band_high + $row_height}]
  set band_rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
      set left [expr {max([$box xMin], $spine_low)}]
      set right [expr {min([$box xMax], $band_east)}]
      if {$right > $left} {
        set band_rows [expr {$band_rows + double($right - $left) * [$box dy]}]
      }
    }
  }
  if {$band_high > [$die yMax]} {
    error "place: the spine's rows cannot hold the geometry band at a density of $geometry_density"
  }
}
set geometry_region [odb::dbRegion_create $block geometry]
odb::dbBox_create $geometry_region $spine_low $band_low $band_east $band_high
foreach inst $geometry_members {
  $geometry_region addInst $inst
}
puts [format "place: %d weight, term, table and read mux cells (%d of the read mux, %.0f um2) in a band from %.1f to %.1f um" \
  [llength $geometry_members] [dict size $read_mux] [expr {$geometry_area / $dbu / $dbu}] \
  [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]]

# With SRAMs on either side of the ADC, the pipelines join the band instead.
set cordic_region ""
if {$image_arrangement ne "flank"} {
  set cordic_region [odb::dbRegion_create $block cordic]
  set cordic_top [expr {min($band_low, [$adc_box yMax])}]
  odb::dbBox_create $cordic_region $spine_low $core_bottom [expr {[$adc_box xMin] - $ring}] $cordic_top
  odb::dbBox_create $cordic_region [expr {[$adc_box xMax] + $ring}] $core_bottom $spine_high $cordic_top
  foreach inst $cordic_members {
    $cordic_region addInst $inst
  }
  puts "place: [llength $cordic_members] CORDIC cells beside the ADC"
} else {
  foreach inst $cordic_members {
    $geometry_region addInst $inst
  }
  puts "place: [llength $cordic_members] CORDIC cells in the band"
}

# IMAGE SRAM CHANNELS
# The channel of an upright facing pair is packed with the pairs' read
# registers and their logic. A small pocket in its middle is kept free until
# the spares are laid in, since the spare plan holds a channel's cells to a
# group within its channel reach.
set uprights {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst getOrient] in {R0 MX}} {
    lappend uprights $inst
  }
}
foreach lower $uprights {
  foreach upper $uprights {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && [$high yMin] > [$low yMax]
        && [$high yMin] - [$low yMax] < round(100.0 * $dbu) && [$high xMin] == [$low xMin]} {
      set x [expr {double([$low xMin] + [$low xMax]) / 2 / $dbu}]
      set y [expr {double([$low yMax] + [$high yMin]) / 2 / $dbu}]
      lassign $spare_pocket width height
      create_blockage -region [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
        [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      puts "place: a spare pocket in the channel of [$lower getName] and [$upper getName]"
    }
  }
}

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
scan_stitch_chains $scan_enable $scan_input $scan_output $scan_chains $scan_band

# PORT BUFFERS
# Every digital port meets a buffer. The analog inputs run straight to the
# ADC, so their nets are held out of buffering.
foreach port [get_ports ain*] {
  set_dont_touch [get_nets -of_objects $port]
}
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, so scan_en gets its
# buffer here.
set enable_net [[$block findBTerm $scan_enable] getNet]
insert_buffer -net [$enable_net getName] -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
foreach flop $anchored {
  $flop setPlacementStatus PLACED
}
odb::dbRegion_destroy $geometry_region
if {$cordic_region ne ""} {
  odb::dbRegion_destroy $cordic_region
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

# CLOCK GATES
source flow/power/gates.tcl
save_stage 3_place
