# HOLD REGISTER
# fire_hold sits in group g47, beside the clock leaf clknet_leaf_271_clk,
# which has room for one more sink. Its input mux is group g38's, whose tie
# nets lie on the changed layers alone. It loads when the write cycle meets
# the CTRL address, from the register port's data bit 2 (net3664 holds its
# complement). Its scan input shares a way in with D and follows it; the scan
# enable stays tied low, so the register is on no chain.
rewire spare_g47_flop_0 CLK clknet_leaf_271_clk
rewire spare_g47_flop_0 RESET_B net13641
rewire spare_g47_flop_0 Q metal_fire_hold
rewire spare_g38_mux_0 X metal_fire_hold_next
rewire spare_g47_flop_0 D metal_fire_hold_next
rewire spare_g47_flop_0 SCD metal_fire_hold_next
rewire spare_g38_mux_0 A0 metal_fire_hold
rewire spare_g38_mux_0 A1 metal_data_2
rewire spare_g38_mux_0 S metal_ctrl_write
rewire spare_g38_inv_0 A net3664
rewire spare_g38_inv_0 Y metal_data_2

# STROBE MASK
# The strobe register's D net is cut behind its hold buffer: fire and not
# fire_hold.
rewire spare_g38_inv_1 A net20814
rewire spare_g38_inv_1 Y metal_fire_n
rewire spare_g38_nor_0 A metal_fire_n
rewire spare_g38_nor_0 B metal_fire_hold
rewire spare_g38_nor_0 Y metal_strobe_next
rewire {u_acq.strobe$_DFF_PP0_} D metal_strobe_next

# CTRL WRITE
# The write cycle (pending and write) and the CTRL address (_4032_ low and
# eco_net_010 high) meet in group g32.
rewire spare_g32_inv_0 A _4032_
rewire spare_g32_inv_0 Y metal_address_low
rewire spare_g32_nand_0 A metal_address_low
rewire spare_g32_nand_0 B eco_net_010
rewire spare_g32_nand_0 Y metal_not_ctrl_address
rewire spare_g32_nand_1 A eco_tap_pending_X
rewire spare_g32_nand_1 B net4289
rewire spare_g32_nand_1 Y metal_not_write_cycle
rewire spare_g32_nor_0 A metal_not_write_cycle
rewire spare_g32_nor_0 B metal_not_ctrl_address
rewire spare_g32_nor_0 Y metal_ctrl_write

# READ-BACK
# The new terms join read data bits 0 and 2 ahead of the gates that load the
# port register (group g29): ID bit 0 where the address is 0, and fire_hold
# where it is CTRL. Group g38's buffer repeats fire_hold on its way south.
rewire spare_g29_nand_0 A eco_net_010
rewire spare_g29_nand_0 B u_regs._01863_
rewire spare_g29_nand_0 Y metal_not_id_address
rewire spare_g29_mux_0 S metal_not_id_address
rewire spare_g29_mux_0 A0 spare_g29_hi
rewire spare_g29_mux_0 A1 {u_regs.read_data[0]}
rewire spare_g29_mux_0 X metal_read_data_0
rewire u_regs._07877_ B_N metal_read_data_0

rewire spare_g38_buf_0 A metal_fire_hold
rewire spare_g38_buf_0 X metal_fire_hold_south
rewire spare_g29_inv_0 A metal_fire_hold_south
rewire spare_g29_inv_0 Y metal_fire_hold_n
rewire spare_g29_nor_0 A metal_fire_hold_n
rewire spare_g29_nor_0 B metal_not_ctrl_address
rewire spare_g29_nor_0 Y metal_hold_read
rewire spare_g29_nor_1 A {u_regs.read_data[2]}
rewire spare_g29_nor_1 B metal_hold_read
rewire spare_g29_nor_1 Y metal_not_read_data_2
rewire spare_g29_inv_1 A metal_not_read_data_2
rewire spare_g29_inv_1 Y metal_read_data_2
rewire u_regs._07879_ B_N metal_read_data_2
