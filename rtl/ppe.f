rtl/ppe_pkg.sv
rtl/ppe_sram_2p_128x64.sv
rtl/ppe_sram_1p_64x256.sv
rtl/ppe_map_way_select.sv
rtl/ppe_map_value.sv
rtl/ppe_tile_map.sv
rtl/ppe_tile_select.sv
rtl/ppe_tile_load.sv
rtl/ppe_tile_operand.sv
rtl/ppe_tile_store_mask.sv
rtl/ppe_tile_alu.sv
rtl/ppe_tile_store.sv
rtl/ppe_tile.sv
rtl/ppe_sync.sv
rtl/ppe_reset_sync.sv
rtl/ppe_csr_port.sv
rtl/ppe_csr_core.sv
rtl/ppe_csr.sv
rtl/ppe_sram_2p_64x64.sv
rtl/ppe_carry_save.sv
rtl/ppe_extract.sv
rtl/ppe_inflight.sv
rtl/ppe_head.sv
rtl/ppe_dispatch.sv
rtl/ppe_recirc_queue.sv
rtl/ppe_exit.sv
rtl/ppe_verdict.sv
rtl/ppe_vout_fifo.sv
rtl/ppe.sv
