set platform $::env(PLATFORM)
set corner $::env(CORNER)
set out [open $::env(REPORT) w]

proc emit {args} {
  puts $::out [join $args]
  flush $::out
}

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# NETLIST
# Fill, decap and antenna cells have no function, so they are left out.
if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST_OUT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc edge_of {box} {
  set die $::die
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# OUTLINE
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
emit outline [format "%.2f x %.2f um, %.4f mm2, aspect %.3f" $width $height [expr {$width * $height / 1e6}] \
  [expr {$width / $height}]]

# SIGNAL PINS
# One line per port bus: edge, layers, bits and the span along the edge.
set groups {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [regsub {\[\d+\]$} [$port getName] {}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set edge [edge_of $box]
      set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups $name [list $edge [[$box getTechLayer] getName] $along [$port getName]]
    }
  }
}
foreach name [lsort -dictionary [dict keys $groups]] {
  set entries [dict get $groups $name]
  set edges [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  set layers [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
  set bits [llength [lsort -unique [lmap entry $entries { lindex $entry 3 }]]]
  set places [lsort -real [lmap entry $entries { lindex $entry 2 }]]
  emit pins $name bits $bits edge [join $edges ,] layer [join $layers ,] \
    from [um [lindex $places 0]] to [um [lindex $places end]]
}

# SUPPLY PINS
foreach name {VDD VSS AVDD AVSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "interface: no port $name"
  }
  set found {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend found [list [edge_of $box] [[$box getTechLayer] getName]] \
        [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  dict for {key boxes} $found {
    lassign $key edge layer
    set sizes [lsort -unique [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      expr {$edge in {west east} ? [format %.2f [expr {$y1 - $y0}]] : [format %.2f [expr {$x1 - $x0}]]}
    }]]
    set first [lindex [lsort -real -index [expr {$edge in {west east} ? 1 : 0}] $boxes] 0]
    set last [lindex [lsort -real -index [expr {$edge in {west east} ? 1 : 0}] $boxes] end]
    set across [expr {$edge in {west east} ? 1 : 0}]
    set places [lsort -unique -real [lmap box $boxes { lindex $box $across }]]
    emit supply $name edge $edge layer $layer straps [llength $places] width $sizes first $first last $last
  }
}

# MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  emit macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ADC RING
# The nearest cell to the ADC's outline, fill and antenna diodes left out.
set adc [$block findInst u_adc]
if {$adc eq "NULL"} {
  error "interface: no instance u_adc"
}
set adc_box [$adc getBBox]
set nearest ""
set gap 1e30
foreach inst [$block getInsts] {
  if {$inst eq $adc || [string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {max([$adc_box xMin] - [$box xMax], [$box xMin] - [$adc_box xMax], 0)}]
  set dy [expr {max([$adc_box yMin] - [$box yMax], [$box yMin] - [$adc_box yMax], 0)}]
  set distance [expr {hypot($dx, $dy)}]
  if {$distance < $gap} {
    set gap $distance
    set nearest [$inst getName]
  }
}
emit ring nearest $nearest [um $gap]

# PARASITICS AND CONSTRAINTS
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
emit corner $corner mean_arrival [format %.3f [mean_clock_arrival clk]]

# CLOCK ARRIVALS
proc clock_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list $early $rise]
}

proc arrival_summary {label pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lassign [clock_arrival $pin] min max
    lappend early $min
    lappend late $max
  }
  if {![llength $pins]} {
    emit clock $label none
    return
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
  emit clock $label pins [llength $pins] min [format %.3f [tcl::mathfunc::min {*}$early]] \
    max [format %.3f [tcl::mathfunc::max {*}$late]] mean [format %.3f $mean]
}

set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  lappend registers $pin
}
arrival_summary registers $registers
arrival_summary image_srams [get_pins u_img*.u_macro/A_CLK]
arrival_summary partitions [get_pins u_part*/clk]
arrival_summary adc [get_pins u_adc/CLK]
arrival_summary capture [get_pins -of_objects [get_cells u_capture.*] -filter "name == CLK"]
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 3 }
foreach line [split $latency \n] {
  if {[string trim $line] ne ""} {
    emit latency [string trim $line]
  }
}

# ADC PATHS
# Each worst path is split into its launch clock, the first stage, the wire
# and cells behind it, the capture clock, the check, and what uncertainty less
# pessimism removal takes from the slack. The path's figures
# are taken before any pin is asked for its arrival, because that query
# starts a new search and leaves the path objects stale.
proc path_parts {label path edge} {
  set points [get_property $path points]
  set start_pin [get_property $path startpoint]
  set start_cell [get_full_name [get_cells -of_objects $start_pin]]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set required [sta::time_sta_ui [$path data_required_time]]
  set capture [sta::time_sta_ui [$path target_clk_delay]]
  set check [sta::time_sta_ui [$path margin]]
  set rest [expr {$label eq "setup" ? ($edge + $capture - $check) - $required : $required - ($edge + $capture + $check)}]
  return [dict create label $label start [get_full_name $start_pin] end [get_full_name [get_property $path endpoint]] \
    cell $start_cell slack [sta::time_sta_ui [$path slack]] first [get_property [lindex $points 0] arrival] \
    arrival $arrival capture $capture check $check rest $rest \
    points [lmap point $points { list [get_full_name [get_property $point pin]] [get_property $point arrival] }]]
}

set adc_outputs [get_pins {u_adc/DOUT* u_adc/DPAIR*}]
set adc_inputs [get_pins {u_adc/EN u_adc/SYNC}]
set found {}
foreach {delay label edge} {max setup 8.0 min hold 0.0} {
  foreach path [find_timing_paths -from $adc_outputs -path_delay $delay -group_path_count 1 -sort_by_slack] {
    lappend found [path_parts $label $path $edge]
  }
  foreach path [find_timing_paths -to $adc_inputs -path_delay $delay -group_path_count 2 -endpoint_path_count 1 \
      -sort_by_slack] {
    lappend found [path_parts $label $path $edge]
  }
}
if {![llength $found]} {
  error "interface: no timed path to or from u_adc"
}
foreach record $found {
  set cell [dict get $record cell]
  set clock_pin [get_pins [expr {$cell eq "u_adc" ? "u_adc/CLK" : "$cell/CLK"}]]
  set launch [get_property $clock_pin [expr {[dict get $record label] eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
  set first [dict get $record first]
  emit adc [dict get $record label] [dict get $record start] -> [dict get $record end] \
    slack [format %.3f [dict get $record slack]] \
    launch_clock [format %.3f $launch] \
    clock_to_output [format %.3f [expr {$first - $launch}]] \
    wire_and_cells [format %.3f [expr {[dict get $record arrival] - $first}]] \
    capture_clock [format %.3f [dict get $record capture]] \
    check [format %.3f [dict get $record check]] \
    uncertainty_less_crpr [format %.3f [dict get $record rest]]
  foreach point [dict get $record points] {
    emit point {*}[lindex $point 0] [format %.3f [lindex $point 1]]
  }
}
close $out

# REPORTS
report_checks -from $adc_outputs -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_checks -to $adc_inputs -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
