# SPARE GROUP
# One group: role, cell, count. Every group has the same cells, so that a
# metal-only change can be planned from any of them.
set spare_prefix spare_
set spare_group {
  flop  sg13g2_sdfrbpq_2 1
  mux   sg13g2_mux2_2    1
  xor   sg13g2_xor2_1    1
  nand  sg13g2_nand2_2   2
  nor   sg13g2_nor2_2    2
  inv   sg13g2_inv_2     2
  buf   sg13g2_buf_2     1
}

# Each input of every cell of a role is tied through a tie cell of its group,
# at most seven loads a tie cell (the kit's fanout limit is eight). The reset is
# held inactive, and the clock, scan enable and scan input low.
set spare_ties {
  hi  sg13g2_tiehi L_HI {flop RESET_B nand A nand B inv A}
  lo0 sg13g2_tielo L_LO {nor A nor B buf A xor A xor B}
  lo1 sg13g2_tielo L_LO {mux A0 mux A1 mux S flop D flop SCD flop SCE flop CLK}
}

# REACH
# Manhattan distance from a cell's centre to its nearest group's centre.
set spare_reach 250.0
set spare_control_reach 100.0
set spare_area_pct 1.0               ;# of the level's standard-cell area
set spare_area_max_pct(tfm_part) 1.0
set spare_area_max_pct(bomet_tfm) 1.1
set spare_group_span 60.0            ;# largest distance of a group's cell from its centre
set spare_group_close_span 40.0      ;# sought first

# Facing macros closer than this leave a channel packed with their own
# registers. Its cells are held to the reach of a strength-2 NAND.
set spare_channel_max 100.0
set spare_channel_reach 320.0

# Control registers of the top: the register file but its tables, the
# acquisition, and the compute unit's own, window, accumulate and readout
# control registers.
set spare_control_include {
  {^u_regs\.} {^u_acq\.} {^u_compute\.[^.]+$} {^u_compute\.u_\w+_window\.}
  {^u_compute\.u_readout\.} {^u_compute\.u_accumulate\.}
}
set spare_control_exclude {
  {^u_regs\.(gain|dir|trans)_flipped} {^u_compute\.u_readout\.(queue_q|odd_half_q|envelope_q|img_data|gain_q)}
  {^u_compute\.u_accumulate\.(sum_|even_|odd_|img_mem_wdata|g_band)}
}

# KEEP-OUTS
# Besides the macros' halos, the ADC's ring and the blockages of the
# floorplan, a group keeps this far from a macro.
set spare_macro_clearance 1.0

# Sites under a base signal wire on these layers (or a via from them), within
# the margin, are not taken, so that the router reaches the spares' pins
# without moving the base's wires.
set spare_wiring_layers {Metal1 Metal2}
set spare_wiring_margin 0.4
set spare_wiring_tight_margin 0.1    ;# where no place keeps the full margin

