source flow/common/open.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# MACROS BY KIND
set partition_cells {}
set sram_cells {}
set adc ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch -glob -- [$master getName] {
    tfm_part {
      lappend partition_cells [$master getName]
    }
    RM_IHPSG13_* {
      lappend sram_cells [$master getName]
    }
    rxadc16 {
      set adc $inst
    }
  }
}

# SUPPLIES
# The ADC's AVDD and AVSS are nets of their own and never join the digital grid.
foreach {name type} {AVDD POWER AVSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
add_global_connection -net AVDD -inst_pattern "^[$adc getName]$" -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern "^[$adc getName]$" -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 STRAPS
# The straps keep the spine's pitch and phase across the whole core. Over the
# partitions and the ADC the macros' obstructions cut them, so they stay in
# the spine, the channels and the north band.
set spine_low [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_cells} {
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
      set spine_low [expr {double([$box xMax]) / $dbu}]
    }
  }
}
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set spine_offset [expr {fmod($spine_low + $macro_halo - $core_left, $spine_strap_pitch)}]
set spine_straps [expr {int(($core_width - $spine_offset - $spine_strap_width) / $spine_strap_pitch) + 1}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $spine_strap_width -pitch $spine_strap_pitch \
  -offset $spine_offset -number_of_straps $spine_straps
add_pdn_stripe -grid core -layer TopMetal2 -width $global_strap_width -pitch $global_strap_pitch \
  -offset $global_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' TopMetal1 straps are their supply pins, joined where the
# TopMetal2 straps cross them.
define_pdn_grid -name partition -macro -cells $partition_cells -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Upright, an SRAM's supply pins run north on Metal4 and Metal5 straps cross
# them. Turned a quarter, its pins run east like Metal5, so the spine's
# TopMetal1 straps, which cross the SRAMs, take them by stacked vias.
set upright {}
set turned {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      lappend turned [$inst getName]
    } else {
      lappend upright [$inst getName]
    }
  }
}
if {[llength $upright]} {
  define_pdn_grid -name sram -macro -instances $upright -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
if {[llength $turned]} {
  define_pdn_grid -name sram_turned -macro -instances $turned -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
}

pdngen

# SUPPLY PINS
# VDD and VSS are pins only at the ends of the TopMetal2 straps on the west and
# east edges, where the chip's core ring meets the block.
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set ends 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      foreach {edge low high} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $pin_length}] \
          [$die xMax] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {([$box xMin] == $edge || [$box xMax] == $edge)} {
          set pin [odb::dbBPin_create $port]
          odb::dbBox_create $pin [$box getTechLayer] $low [$box yMin] $high [$box yMax]
          $pin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  puts "pdn: $name has $ends pins at the strap ends"
}

# ANALOG SUPPLIES
# AVDD and AVSS run on TopMetal2 and TopMetal1 from their pins on the south
# edge straight up to the ADC's pins, which the macro puts at its south edge.
foreach name {AVDD AVSS} {
  set net [$block findNet $name]
  set port [odb::dbBTerm_create $net $name]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set wire [odb::dbSWire_create $net ROUTED]
  set iterm [$adc findITerm $name]
  set transform [$adc getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $analog_strap_layers} {
        continue
      }
      set rect [$shape getBox]
      $transform apply $rect
      odb::dbSBox_create $wire $layer [$rect xMin] [$die yMin] [$rect xMax] [$rect yMax] STRIPE
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer [$rect xMin] [$die yMin] [$rect xMax] [expr {[$die yMin] + $pin_length}]
      $pin setPlacementStatus FIRM
    }
  }
}

save_stage 2_pdn
