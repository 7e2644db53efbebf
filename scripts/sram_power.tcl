# SETUP
foreach name {LIB CELL ACTIVITY INSTANCE OUT} {
  if {![info exists ::env($name)]} { error "sram_power: set $name" }
}
file mkdir $::env(OUT)
set netlist [file join $::env(OUT) sram_power.v]
set file [open $netlist w]
puts $file "module sram_power (input clk);\n  $::env(CELL) u_macro (.A_CLK(clk));\nendmodule"
close $file

read_liberty $::env(LIB)
read_verilog $netlist
link_design sram_power
create_clock -period 8 [get_ports clk]

# ACTIVITY
# Sign-off writes one line per pin: set "::so::activity(PATH)" {DENSITY DUTY}.
set prefix "$::env(INSTANCE)."
set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> path density duty]} {
    set path [string map {\\ {}} $path]
    if {[string first $prefix $path] == 0} {
      dict set activity [string range $path [string length $prefix] end] [list $density $duty]
    }
  }
}
close $file
if {![dict size $activity]} { error "sram_power: no activity of $::env(INSTANCE) in $::env(ACTIVITY)" }

# ANNOTATION
proc annotate {keep din_scale} {
  foreach pin [get_pins u_macro/*] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $::activity $name]} continue
    lassign [dict get $::activity $name] density duty
    if {$keep eq "clock" && ![regexp {^A_(CLK|MEN|WEN|REN)$} $name]} { set density 0 }
    if {[string match A_DIN* $name]} { set density [expr {$density * $din_scale}] }
    sta::set_power_pin_activity $pin $density $duty
  }
}

proc print_power {label} {
  set power [sta::instance_power [get_cells u_macro] [sta::cmd_scene]]
  puts [format "SRAM_POWER %s %s %-17s internal %.4f mW total %.4f mW" $::env(CELL) $::env(INSTANCE) $label \
    [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 3] * 1e3}]]
}

# POWER
# The clock and enable pins alone first, then every pin with the write data at its own toggle rate, at a tenth
# of it and at none.
annotate clock 1.0
print_power clock_and_enables
foreach scale {1.0 0.1 0.0} {
  annotate all $scale
  print_power "din_x$scale"
}
