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
