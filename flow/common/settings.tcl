# FLOORPLAN
set site CoreSite
set macro_halo 10.0                  ;# every SRAM, both levels
set signal_layers {Metal2 Metal5}
set pin_layer_top Metal5

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, on every signal layer.
set track_x_pitch 0.48
set track_y_pitch 0.42

# POWER
set rail_width 0.44

# PLACEMENT
set port_buffer sg13g2_buf_4
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set decap_masters {sg13g2_decap_4 sg13g2_decap_8}

# SCAN
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# CLOCK TREE
set clock_cluster_size 8             ;# the kit's fanout limit binds clock nets too

# ROUTING
# Capacity kept back per layer in global routing; Metal2 is crowded by pin access.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_master sg13g2_antennanp

# EXTRACTION
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
