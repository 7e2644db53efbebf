lassign $argv level out
if {$level ni {bomet_tfm tfm_part} || $out eq ""} {
  error "usage: gatesyn tools/synth_power.tcl bomet_tfm|tfm_part OUTPUT_FOLDER"
}
file mkdir $out
set_thread_count 4

# LIBRARIES
# Register enables become the plain clock gate, which the layout swaps for its scan twin with the test enable on
# scan_en, as it swaps the flops. The scan gate itself is kept for the clock_gate wrapper: synthesis would use its
# test enable as a second enable term.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
read_liberty -dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp} \
  $platform/lib/sg13g2_stdcell_$corner.lib
unset_dont_use sg13g2_slgcp_1
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# MACROS
if {$level eq "tfm_part"} {
  read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib
} else {
  # IMAGE_SRAM names another image SRAM, for the 2,048-pixel derivative.
  set image_sram RM_IHPSG13_1P_512x64_c2_bm_bist
  if {[info exists ::env(IMAGE_SRAM)]} {
    set image_sram $::env(IMAGE_SRAM)
  }
  read_liberty $platform/lib/${image_sram}_$corner.lib
  read_liberty views/rxadc16_$corner.lib
}

# HARDENED PARTITION
# PARTITION_VIEWS names the folder of the partition's LEF and slow timing view.
if {$level eq "bomet_tfm"} {
  set views $::env(PARTITION_VIEWS)
  read_lef [glob $views/*.lef]
  read_liberty [glob $views/*_slow.lib]
}

# RTL
set rtl_dir $::env(RTL_DIR)
set sources [list $rtl_dir/tfm_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources && !($level eq "bomet_tfm" && $file eq "$rtl_dir/tfm_part.sv")} {
    lappend sources $file
  }
}
read_rtl -top $level {*}$sources

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# UNITS
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# The clock_gate wrapper's cells stay even where their enable turns out constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *u_cell]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# CLOCK GATING
# Every register enable of at least CLOCK_GATE_MIN_BITS bits becomes a gate. scan_en reaches the registers'
# asynchronous clears through reset_sync, and no register behind a clear that synthesis can't time is gated, so
# scan_en is timed here as any input is; the case analysis still holds it at 0.
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_clock_gating -cells sg13g2_lgcp_1 -min_bits $::env(CLOCK_GATE_MIN_BITS)

# SYNTHESIS
set_layout_estimate -figures {aim 0.9}
synthesize -stages $out/stages

# NETLIST
write_netlist -flat -paths $out/$level.v
write_reference $out/reference.v
write_register_record -flat $out/registers.tsv
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
