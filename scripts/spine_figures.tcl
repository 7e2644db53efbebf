# FIGURES OF ONE LAYOUT
# Slack by path group and wire by net group, for the comparison of the
# derivative's spine arrangements. The database, the partition's views and
# whether the tree is built come from the environment.
set platform $::env(PLATFORM)
set views $::env(PARTITION_VIEWS)
read_db $::env(DB)
define_corners slow fast
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib views/rxadc16_slow_1p08V_125C.lib \
    $views/tfm_part_2k_slow.lib] {
  read_liberty -corner slow $lib
}
foreach lib [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib views/rxadc16_fast_1p32V_m40C.lib \
    $views/tfm_part_2k_fast.lib] {
  read_liberty -corner fast $lib
}
set clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

proc worst {args} {
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "figures: no path for $args"
  }
  set path [lindex $paths 0]
  return [format "%.3f ns (%s to %s)" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# SLACK
set images [get_cells u_img*.u_macro]
puts "figure worst setup: [worst]"
puts "figure image read: [worst -from $images]"
puts "figure image inputs: [worst -to [get_pins -of_objects $images -filter {direction == input}]]"
puts "figure pixel terms to the partitions: [worst -through [get_pins u_part*/pix_*]]"
puts "figure partial sums from the partitions: [worst -through [get_pins u_part*/psum_*]]"
puts "figure north outputs: [worst -to [get_ports {img_* reg_*}]]"
set hold [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1]
puts [format "figure worst hold: %.3f ns" [get_property [lindex $hold 0] slack]]

# WIRE
# Half-perimeter of each signal net's pins, summed over the nets that touch
# an image SRAM, a port or a partition, and over all.
set block [ord::get_db_block]
set wire [dict create images 0 ports 0 partitions 0 all 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  set kinds {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [[$iterm getInst] getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend kinds images
    } elseif {[$master getName] eq "tfm_part"} {
      lappend kinds partitions
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend kinds ports
  }
  if {[llength $xs] < 2} {
    continue
  }
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  dict set wire all [expr {[dict get $wire all] + $length}]
  foreach kind [lsort -unique $kinds] {
    dict set wire $kind [expr {[dict get $wire $kind] + $length}]
  }
}
dict for {kind length} $wire {
  puts [format "figure wire of %s nets: %.0f um" $kind $length]
}
