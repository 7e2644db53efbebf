source flow/common/open.tcl
source flow/common/report.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, so the top joins them from
# TopMetal2 wherever it crosses.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $power_pin_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $power_pin_layer]

# SRAM GRID
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and rise to the
# TopMetal1 straps above them.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $power_pin_layer]

pdngen

save_stage 2_pdn
