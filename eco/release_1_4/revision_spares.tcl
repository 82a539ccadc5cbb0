# Release 1.4 on the spare cells of the release 1.3 top
#
# Each spare_gate names a spare (picked with scripts/find_spare.py) and the nets of its used
# pins; the pins left out stay on the group's tie net, so an AOI21 with B low serves as a NAND2.
# Nets of the start, by function:
#   net2475, net2476            ring_in_data[0], ring_in_data[1] after the port buffers
#   _09454_                     ring_in_data[7:4] == 0
#   _09455_                     ring_in_data[3:2] == 0
#   _08336_                     entry byte 1 (entry_position == 1)
#   _16615_                     ring_in_data == 0x01 outside bytes 2 to 4
#   _16689_                     write to STATUS as byte 5 enters (status_write)
#   _08253_                     frame_data[12]
#   _08169_                     table handshake busy (request differs from acknowledge)
#   _00115_                     table_busy, inverted (flop QN)
#   net9199                     ring reset asserted (synchronizer QN, buffered)
#   ring_node.core_in_reset     core reset seen in ring_clk
#   _02671_, _02669_, _02667_   old next state of reply[2], reply[8], reply[12]

# Decode address 0x03
spare_gate spare_r1c6_nand2 {A net2475 B net2476 Y eco_address_low_n}
spare_gate spare_r1c6_aoi21 {A1 _09454_ A2 _09455_ Y eco_address_high_n}
spare_gate spare_r1c6_nor2 {A eco_address_low_n B eco_address_high_n Y eco_address_revision}

# Load REVISION bits 2 and 8 at byte 1
spare_gate spare_r1c5_mux {A1 eco_address_revision A2 _08336_ B1 _02671_ B2 _02671_ Y eco_reply_2_next}
eco_rewire {ring_node.reply\[2\]$_DFFE_PP_} D eco_reply_2_next
spare_gate spare_r1c6_mux {A1 eco_address_revision A2 _08336_ B1 _02669_ B2 _02669_ Y eco_reply_8_next}
eco_rewire {ring_node.reply\[8\]$_DFFE_PP_} D eco_reply_8_next

# Hold TABLE_DONE on the ring_clk leaf of the table handshake's synchronizer, between
# table_busy and that synchronizer on the ring_clk scan chain
spare_gate spare_r1c5_flop {CLK clknet_3_0__leaf_ring_clock_mux.clk_out_regs D eco_table_done_next \
  SE net9354 SI _00115_ QN eco_table_done_n}
eco_rewire {ring_node.table_send.ack_sync.data_out$_SDFF_PN0_} SI eco_table_done_n

# Set on an acknowledged write outside a core reset, keep until a write 1 to bit 12, clear in ring reset
spare_gate spare_r1c5_inv1 {A eco_table_done_n Y eco_table_done}
spare_gate spare_r1c5_inv0 {A ring_node.core_in_reset Y eco_core_running}
spare_gate spare_r1c5_nor2 {A _08169_ B _00115_ Y eco_table_acknowledged}
spare_gate spare_r1c5_nand2 {A _16689_ B _08253_ Y eco_table_done_kept}
spare_gate spare_r1c5_aoi22 {A1 eco_table_done A2 eco_table_done_kept B1 eco_table_acknowledged B2 eco_core_running \
  Y eco_table_done_next_n}
spare_gate spare_r1c5_aoi21 {A1 eco_table_done_next_n A2 eco_table_done_next_n B net9199 Y eco_table_done_next}

# Load STATUS bit 12 at byte 1
spare_gate spare_r1c5_oai21 {A1 _08336_ A2 _08336_ B _16615_ Y eco_status_read_n}
spare_gate spare_r1c4_inv0 {A _02667_ Y eco_reply_12_held_n}
spare_gate spare_r1c4_oai21 {A1 eco_status_read_n A2 eco_table_done_n B eco_reply_12_held_n Y eco_reply_12_next}
eco_rewire {ring_node.reply\[12\]$_DFFE_PP_} D eco_reply_12_next
