# CLOCK GATES BY THEIR REGISTERS
# Placement pulls a gate toward the logic of its enable, since it ignores
# clock nets. Each gate moves to the middle of the registers that it clocks,
# so that its gated clock stays short and the tree reaches it as one sink.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "gates: [$inst getName] clocks nothing"
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}] \
    [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
  incr moved
}
puts "gates: $moved clock gates moved to their registers"
detailed_placement
check_placement
