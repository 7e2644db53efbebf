# SPARE GROUP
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
set spare_ties {
  hi  sg13g2_tiehi L_HI {flop RESET_B nand A nand B inv A}
  lo0 sg13g2_tielo L_LO {nor A nor B buf A xor A xor B}
  lo1 sg13g2_tielo L_LO {mux A0 mux A1 mux S flop D flop SCD flop SCE flop CLK}
}

# REACH
# The case holds fewer than 200 cells on 400 x 300 um, so its reaches suit four
# groups and its spare share is far above the levels'.
set spare_reach 180.0
set spare_control_reach 80.0
set spare_area_pct 13.0
set spare_area_max_pct(tfm_part) 16.0
set spare_group_span 40.0
set spare_channel_max 100.0
set spare_channel_reach 230.0

# Both registers of the case's control block.
set spare_control_include {{^u_ctrl\.}}
set spare_control_exclude {}

# KEEP-OUTS
set spare_macro_clearance 1.0
