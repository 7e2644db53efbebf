source flow/common/open.tcl
source flow/common/report.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set site_width 0.48
set row_height 3.78
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin_y [expr {$core_margin + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM STACK
# Two facing pairs flush with the west edge of the core: the lower SRAM of a
# pair is mirrored so that its pin edge looks up into the pair's channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected four SRAMs, found [llength $srams]"
}
set sram_height [expr {double([[[lindex $srams 0 1] getMaster] getHeight]) / $dbu}]
set channel [expr {($core_height - 4 * $sram_height - $back_gap) / 2}]
set channel [expr {floor($channel / $row_height) * $row_height}]
set y $core_margin_y
foreach entry $srams orient {MX R0 MX R0} gap [list $channel $back_gap $channel 0] {
  place_macro -macro_name [lindex $entry 0] -location [list $core_margin $y] -orientation $orient
  [lindex $entry 1] setPlacementStatus FIRM
  puts "floorplan: [lindex $entry 0] $orient at ($core_margin, [format %.2f $y])"
  set y [expr {$y + $sram_height + $gap}]
}
puts "floorplan: channels of [format %.2f $channel] um"
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/tfm_part/pins.tcl

# SCAN
scan_replace_flops $scan_enable $scan_exclude

save_stage 1_floorplan
